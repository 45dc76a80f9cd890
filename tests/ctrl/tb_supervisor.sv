// Supervisor and system block: radial accounting, restart number, test resets in a restart
`timescale 1ps/1ps
module tb_supervisor;
  import rsp_pkg::*;
  import ctrl_pkg::*;

  localparam int PERIOD      = 10416;
  localparam int CTRL_PERIOD = 20832;
  localparam int TX_PERIOD   = 8000;
  localparam int PROC_PHASE  = 7000;
  localparam int LOCK_TIME   = 2_000_000;

  // a restart of 10 us instead of 1 ms, so that the sweep stays short
  localparam int RESTART_CYCLES = 10 * CYCLES_PER_US;
  localparam int ENABLE_HOLD    = 16;

  `include "tally.svh"

  // clocks
  logic ref_clk = 1'b0, ctrl_clk = 1'b0, eth_tx_clk = 1'b0;
  always #(PERIOD / 2) ref_clk = !ref_clk;
  always #(CTRL_PERIOD / 2) ctrl_clk = !ctrl_clk;
  always #(TX_PERIOD / 2) eth_tx_clk = !eth_tx_clk;

  // presence toggles, one edge every 16 reference cycles
  logic [3:0] divider = '0;
  logic [2:0] adc_present_toggle = '0;
  always @(posedge ref_clk) begin
    divider <= divider + 1'b1;
    if (divider == 4'hF) adc_present_toggle <= ~adc_present_toggle;
  end

  // PLL_PROC: lock 2 us after its reset is released
  logic pll_out = 1'b0, proc_locked = 1'b0, pll_proc_rst;
  always @(ref_clk) pll_out <= #(PROC_PHASE - PERIOD / 2) !ref_clk;
  always @(posedge pll_proc_rst) proc_locked = 1'b0;
  always @(negedge pll_proc_rst) begin
    realtime start;
    start = $realtime;
    while (!pll_proc_rst && $realtime - start < LOCK_TIME) #(PERIOD);
    if (!pll_proc_rst) proc_locked = 1'b1;
  end

  // DCCA: the enable is taken while the clock is low
  logic proc_clk_en, proc_enable_low = 1'b0, proc_clk;
  always @(negedge pll_out) proc_enable_low <= proc_clk_en;
  assign proc_clk = pll_out & proc_enable_low;

  // resets
  logic ctrl_rst_in = 1'b1, ctrl_rst, proc_rst_req, proc_rst, cfg_rst;
  logic eth_tx_rst_in = 1'b1, eth_tx_rst;
  rst_sync ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_in), .rst_out(ctrl_rst));
  rst_sync proc_reset (.clk(proc_clk), .rst_in(proc_rst_req), .rst_out(proc_rst));
  rst_sync cfg_reset (.clk(proc_clk), .rst_in(ctrl_rst), .rst_out(cfg_rst));
  rst_sync tx_reset (.clk(eth_tx_clk), .rst_in(eth_tx_rst_in), .rst_out(eth_tx_rst));

  // Lane check: the channels in turn, each once its ADC reset request is
  // low, CHECK_CYCLES each and always good. A held ADC reset stops it as the
  // command crossing into that domain would, and a cancel ends it at once.
  localparam int CHECK_CYCLES = 7;

  logic       align_start, align_cancel, align_busy = 1'b0, align_done = 1'b0;
  logic [2:0] adc_rst_req, check_started = '0;
  logic [1:0] check_channel = '0;
  int         check_count = 0;

  always @(posedge ctrl_clk) begin
    align_done <= 1'b0;
    if (align_start) begin
      align_busy    <= 1'b1;
      check_started <= '0;
      check_channel <= '0;
      check_count   <= 0;
    end else if (align_busy && align_cancel) begin
      align_busy <= 1'b0;
    end else if (align_busy && (check_started[check_channel] || !adc_rst_req[check_channel])) begin
      check_started[check_channel] <= 1'b1;
      check_count <= check_count + 1;
      if (check_count == CHECK_CYCLES - 1) begin
        check_count <= 0;
        if (check_channel == 2'd2) begin
          align_busy <= 1'b0;
          align_done <= 1'b1;
        end else begin
          check_channel <= check_channel + 1'b1;
        end
      end
    end
  end

  // slip pulse to raise a clock fault
  logic [2:0] slip = '0;

  // pulse timer: the open notice as a toggle and a held word, kept over
  // proc_rst, and the radial_open strobe
  logic        open_request = 1'b0, radial_open = 1'b0, open_toggle = 1'b0;
  logic [15:0] request_radial = '0, open_radial = '0, open_azimuth = '0;
  realtime     open_time;

  always @(posedge proc_clk or posedge cfg_rst)
    if (cfg_rst) begin
      open_toggle  <= 1'b0;
      open_radial  <= '0;
      open_azimuth <= '0;
    end else if (open_request && !proc_rst) begin
      open_toggle  <= !open_toggle;
      open_radial  <= request_radial;
      open_azimuth <= request_radial ^ 16'hA5A5;
    end

  always @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) radial_open <= 1'b0;
    else begin
      radial_open <= open_request;
      if (open_request) open_time = $realtime;
    end

  // framer: one commit strobe per moments frame
  logic        mom_commit = 1'b0;
  logic [15:0] commit_radial = '0;

  // framer: radials whose invalid-radial request found no room
  logic        overrun_valid = 1'b0, overrun_ready;
  logic [15:0] overrun_radial = '0;

  // MAC
  logic        radial_sent = 1'b0;
  logic [15:0] sent_radial = '0;

  // system block on a small bus
  logic        blk_req = 1'b0, blk_write = 1'b0, blk_done;
  logic [7:0]  blk_addr = '0;
  logic [31:0] blk_wdata = '0, blk_rdata;
  logic [1:0]  blk_status;
  logic [31:0] status;
  logic        status_ack, test_proc_rst, test_eth_tx_rst, test_eth_rx_rst, reboot_req;
  logic [2:0]  test_adc_rst;
  logic [3:0]  led;
  logic [15:0] status_event, state_view;
  logic [7:0]  proc_restart;

  sys_regs system (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req, .blk_write, .blk_addr, .blk_wdata, .blk_done, .blk_rdata, .blk_status,
    .boot_count(16'd1), .status_event({16'b0, status_event}), .supervision(state_view),
    .reply_left(1'b0), .status, .status_ack, .test_proc_rst, .test_adc_rst, .test_eth_tx_rst,
    .test_eth_rx_rst, .reboot_req, .led
  );

  logic        fault, alarm_push;
  logic [15:0] alarm_radial, alarm_azimuth;
  logic [7:0]  alarm_restart;
  logic [3:0]  alarm_reason;

  supervisor #(
    .RUN_CYCLES(RESTART_CYCLES), .LOCK_CYCLES(RESTART_CYCLES), .ENABLE_HOLD(ENABLE_HOLD)
  ) supervise (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .adc_present_toggle, .proc_locked, .slip,
    .test_proc_rst, .test_adc_rst,
    .proc_clk_en, .proc_rst_req, .adc_rst_req, .pll_proc_rst, .fault,
    .status_event, .state_view,
    .align_start, .align_cancel, .align_busy, .align_done, .align_ok(1'b1),
    .proc_clk, .proc_rst, .open_toggle, .open_radial, .open_azimuth,
    .mom_commit, .commit_radial, .proc_restart,
    .overrun_valid, .overrun_radial, .overrun_ready,
    .eth_tx_rst, .radial_sent, .sent_radial,
    .alarm_push, .alarm_radial, .alarm_azimuth, .alarm_restart, .alarm_reason
  );

  // Restart events in ctrl_clk cycles, taken 1 ps after each edge. A pulse
  // index is the TEST_RESET bit (0 proc, 1 to 3 ADC H, V and B).
  int         cycle = 0;
  int         fault_cycle, release_cycle, run_cycle, align_start_cycle;
  int         check_cycle [3];
  int         pulse_start [4], pulse_end [4];
  logic       fault_last = 1'b0, pll_last = 1'b1, run_last = 1'b0;
  logic [2:0] check_last = '0;
  logic [3:0] test_last = '0;

  task automatic clear_events();
    fault_cycle       = -1;
    release_cycle     = -1;
    run_cycle         = -1;
    align_start_cycle = -1;
    check_cycle       = '{-1, -1, -1};
    pulse_start       = '{-1, -1, -1, -1};
    pulse_end         = '{-1, -1, -1, -1};
  endtask

  initial begin
    clear_events();
    forever begin
      logic [3:0] test;
      logic       running;

      @(posedge ctrl_clk);
      #1;
      cycle++;
      test    = {test_adc_rst, test_proc_rst};
      running = state_view[2:0] == 3'd4;

      if (fault && !fault_last) fault_cycle = cycle;
      if (pll_last && !pll_proc_rst) release_cycle = cycle;
      if (running && !run_last) run_cycle = cycle;
      if (align_start) align_start_cycle = cycle;
      for (int c = 0; c < 3; c++)
        if (check_started[c] && !check_last[c]) check_cycle[c] = cycle;
      for (int b = 0; b < 4; b++) begin
        if (test[b] && !test_last[b]) pulse_start[b] = cycle;
        if (!test[b] && test_last[b]) pulse_end[b] = cycle;
      end

      fault_last = fault;
      pll_last   = pll_proc_rst;
      run_last   = running;
      check_last = check_started;
      test_last  = test;
    end
  end

  // alarm log
  typedef struct {
    logic [15:0] radial;
    logic [15:0] azimuth;
    logic [7:0]  restart;
    logic [3:0]  reason;
  } alarm_t;
  alarm_t alarms [$];

  always @(posedge ctrl_clk)
    if (alarm_push) alarms.push_back('{alarm_radial, alarm_azimuth, alarm_restart, alarm_reason});

  function automatic string alarm_text();
    string text = "";
    foreach (alarms[i])
      text = {text, $sformatf(" (%0d, restart %0d, reason %0d)", alarms[i].radial,
                              alarms[i].restart, alarms[i].reason)};
    return text == "" ? " none" : text;
  endfunction

  // proc_rst releases and their time
  realtime proc_release_time, proc_assert_time;
  int      proc_releases = 0;
  always @(negedge proc_rst) begin
    proc_release_time = $realtime;
    proc_releases++;
  end
  always @(posedge proc_rst) proc_assert_time = $realtime;

  // bus access; outputs are read 1 ps after the edge
  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge ctrl_clk);
    #1;
    blk_req   = 1'b1;
    blk_write = write;
    blk_addr  = addr;
    blk_wdata = wdata;
    @(posedge ctrl_clk);
    #1;
    blk_req = 1'b0;
    while (!blk_done) begin
      @(posedge ctrl_clk);
      #1;
    end
    rdata = blk_rdata;
  endtask

  task automatic restart_number(output int number);
    logic [31:0] value;
    access(1'b0, 8'h14, '0, value);
    number = int'(value[15:8]);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count) @(posedge ctrl_clk);
    #1;
  endtask

  task automatic wait_running(string what);
    int waited = 0;
    while ((fault || proc_rst || state_view[2:0] != 3'd4) && waited < 200) begin
      #1_000_000;
      waited++;
    end
    expect_that(waited < 200, $sformatf("%s: running again after %0d us", what, waited));
    // the proc copy of the number settles within 1 us of the release
    #1_000_000;
  endtask

  // one-cycle notices: open and commit in proc_clk, sent in ctrl_clk
  typedef enum {OPEN, COMMIT, SENT} notice_t;

  task automatic notice(notice_t kind, logic [15:0] radial);
    request_radial = radial;
    commit_radial  = radial;
    sent_radial    = radial;
    repeat (2) begin
      if (kind == SENT) @(posedge ctrl_clk);
      else              @(posedge proc_clk);
      #1;
      open_request = kind == OPEN && !open_request;
      mom_commit   = kind == COMMIT && !mom_commit;
      radial_sent  = kind == SENT && !radial_sent;
    end
  endtask

  task automatic slip_fault();
    @(posedge ctrl_clk);
    #1;
    slip[0] = 1'b1;
    ctrl_cycles(4);
    slip[0] = 1'b0;
  endtask

  // The number must read the same in SUPERVISION and on the proc side.
  task automatic expect_number(int want, string what);
    int number;
    restart_number(number);
    expect_that(number == want && int'(proc_restart) == want,
      $sformatf("%s: restart number %0d in SUPERVISION, %0d in proc_clk, expected %0d",
                what, number, proc_restart, want));
  endtask

  // proc test reset: write 1, which must clear itself, and a 0 that must
  // change nothing
  task automatic proc_test_reset(string what, bit check = 1'b1);
    logic [31:0] value;
    access(1'b1, 8'h18, 32'h1, value);
    ctrl_cycles(100);
    access(1'b0, 8'h18, '0, value);
    if (check)
      expect_that(value[0] == 1'b0, $sformatf("%s: TEST_RESET bit 0 reads %0d 100 cycles after the write",
                                              what, value[0]));
    access(1'b1, 8'h18, 32'h0, value);
  endtask

  // Test resets that meet a restart. RESTART_BOUND is the longest a restart
  // may take from the fault declaration: the 32-cycle flush, the wait for
  // clocks and the wait for lock, one test pulse that the lane check may have
  // to wait out, three channel checks, the enable hold and 16 cycles of state
  // changes and synchronizers.
  localparam int TEST_PULSE    = 64;
  localparam int RESTART_BOUND = 32 + RESTART_CYCLES + RESTART_CYCLES + TEST_PULSE
                                 + 3 * CHECK_CYCLES + ENABLE_HOLD + 16;

  // fault declaration to the end of the wait for clocks, and from there to
  // the run state, as measured on a restart without a test reset
  int wait_length, run_length;

  function automatic string cycle_name(bit from_run, int offset);
    return $sformatf("%s%s%0d", from_run ? "r" : "w", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // TEST_RESET written so that its pulses start at start_cycle
  task automatic test_reset_at(int start_cycle, logic [3:0] bits, string what);
    if (cycle >= start_cycle - 1) begin
      expect_that(1'b0, $sformatf("%s: write planned for cycle %0d, already at %0d", what, start_cycle, cycle));
      return;
    end
    wait (cycle == start_cycle - 1);
    blk_req   = 1'b1;
    blk_write = 1'b1;
    blk_addr  = 8'h18;
    blk_wdata = 32'(bits);
    @(posedge ctrl_clk);
    #1;
    blk_req = 1'b0;
  endtask

  task automatic time_restart();
    int waited = 0;
    clear_events();
    slip_fault();
    while (run_cycle < 0 && waited < 2 * RESTART_BOUND) begin
      ctrl_cycles(1);
      waited++;
    end
    wait_length = release_cycle - fault_cycle;
    run_length  = run_cycle - release_cycle;
    expect_that(fault_cycle >= 0 && release_cycle > fault_cycle && run_cycle > release_cycle
                && wait_length >= RESTART_CYCLES && run_cycle - fault_cycle <= RESTART_BOUND,
      $sformatf("restart without a test reset: wait for clocks ends %0d cycles after the fault, run state %0d cycles later, bound %0d",
                wait_length, run_length, RESTART_BOUND));
    $display("restart timing: fault to w %0d cycles, w to r %0d cycles, bound %0d", wait_length, run_length,
             RESTART_BOUND);
    wait_running("after the timed restart");
  endtask

  // One restart after a slip fault, with the TEST_RESET bits written so that
  // their pulses start offset cycles from w, the end of the wait for clocks
  // (the release of pll_proc_rst), or from r, the first cycle of the run state.
  task automatic restart_with_test_reset(logic [3:0] bits, bit from_run, int offset);
    string       what, names [3] = '{"H", "V", "B"};
    int          planned, waited, settle;
    bit          covering;
    realtime     proc_rise;
    logic [31:0] value;

    if (bits[0]) what = "proc";
    else begin
      what = "ADC";
      for (int c = 0; c < 3; c++)
        if (bits[c + 1]) what = {what, " ", names[c]};
    end
    what = {what, " pulse at ", cycle_name(from_run, offset)};

    clear_events();
    slip_fault();
    waited = 0;
    while (fault_cycle < 0 && waited < 16) begin
      ctrl_cycles(1);
      waited++;
    end
    if (fault_cycle < 0) begin
      expect_that(1'b0, $sformatf("%s: no fault declared", what));
      return;
    end

    planned = fault_cycle + wait_length + (from_run ? run_length : 0) + offset;
    test_reset_at(planned, bits, what);
    while (run_cycle < 0 && cycle <= fault_cycle + RESTART_BOUND) ctrl_cycles(1);
    settle = run_cycle < 0 ? cycle : run_cycle;
    if (settle < planned + TEST_PULSE) settle = planned + TEST_PULSE;
    while (cycle < settle + 8) ctrl_cycles(1);

    // placement against the measured restart
    foreach (pulse_start[b])
      if (bits[b])
        expect_that(pulse_start[b] == planned && pulse_end[b] == planned + TEST_PULSE,
          $sformatf("%s: TEST_RESET bit %0d high from cycle %0d to %0d, planned %0d to %0d", what, b,
                    pulse_start[b], pulse_end[b], planned, planned + TEST_PULSE));
    if (from_run)
      expect_that(run_cycle < 0 || run_cycle == fault_cycle + wait_length + run_length,
        $sformatf("%s: run state at cycle %0d, planned %0d", what, run_cycle,
                  fault_cycle + wait_length + run_length));
    else
      expect_that(release_cycle == fault_cycle + wait_length,
        $sformatf("%s: wait for clocks ends at cycle %0d, planned %0d", what, release_cycle,
                  fault_cycle + wait_length));
    covering = !from_run && offset < 0 && offset >= -TEST_PULSE;
    if (covering)
      $display("%s: pulse running in the last cycle of the wait for clocks", what);
    else if (!from_run)
      $display("%s: pulse outside the last cycle of the wait for clocks", what);

    // the restart ends, with every lane check and reset released
    expect_that(run_cycle >= 0 && run_cycle - fault_cycle <= RESTART_BOUND,
      run_cycle < 0 ?
        $sformatf("%s: no run state within %0d cycles of the fault, SUPERVISION state %0d, adc_rst_req %b",
                  what, RESTART_BOUND, state_view[2:0], adc_rst_req) :
        $sformatf("%s: run state %0d cycles after the fault, bound %0d", what, run_cycle - fault_cycle,
                  RESTART_BOUND));
    for (int c = 0; c < 3; c++)
      if (bits[c + 1])
        expect_that(align_start_cycle > release_cycle && check_cycle[c] > align_start_cycle,
          check_cycle[c] < 0 ?
            $sformatf("%s: lane check started at cycle %0d, wait for clocks ended at %0d, ADC %s never checked",
                      what, align_start_cycle, release_cycle, names[c]) :
            $sformatf("%s: lane check started at cycle %0d, wait for clocks ended at %0d, ADC %s checked from %0d",
                      what, align_start_cycle, release_cycle, names[c], check_cycle[c]));
    expect_that(adc_rst_req == '0, $sformatf("%s: adc_rst_req %b once the pulse is over", what, adc_rst_req));

    if (run_cycle >= 0) begin
      proc_rise = proc_assert_time;
      expect_that(!proc_rst_req && !proc_rst && !fault,
        $sformatf("%s: proc_rst_req %0d, proc_rst %0d, fault %0d once in run and the pulse is over", what,
                  proc_rst_req, proc_rst, fault));
      ctrl_cycles(200);
      expect_that(proc_assert_time == proc_rise && !proc_rst && adc_rst_req == '0 && state_view[2:0] == 3'd4,
        $sformatf("%s: no reset asserted in the next 200 cycles, SUPERVISION state %0d", what, state_view[2:0]));
    end else begin
      // a lost lock is the only way out of a lane check that waits for a held ADC
      proc_locked = 1'b0;
      wait_running({what, ", then a lock loss"});
    end

    access(1'b0, 8'h18, '0, value);
    expect_that(value[3:0] == 4'b0, $sformatf("%s: TEST_RESET reads %h afterwards", what, value[3:0]));
  endtask

  int expected_restart = 0;

  // Radials opened, some sent, then a fault or a proc test reset. Every
  // radial not sent is reported once, and an azimuth the supervisor did not
  // keep may read 0xFFFF.
  task automatic radials_open(logic [15:0] first, int opened, int sent [$], bit test_reset);
    string       what;
    logic [3:0]  reason;
    int          reports [int];
    bit          fields_ok = 1'b1;
    logic [15:0] bad_radial = '0;

    what   = $sformatf("%0d radials open from %0d, %0d sent, ", opened, first, sent.size());
    what   = {what, test_reset ? string'("proc test reset") : string'("fault")};
    reason = test_reset ? REASON_DOMAIN_RESET : REASON_CLOCK_FAULT;

    for (int i = 0; i < opened; i++) begin
      notice(OPEN, first + 16'(i));
      ctrl_cycles(10);
    end
    foreach (sent[i]) begin
      notice(SENT, 16'(sent[i]));
      ctrl_cycles(4);
    end
    ctrl_cycles(20);

    alarms.delete();
    if (test_reset) proc_test_reset(what);
    else slip_fault();
    ctrl_cycles(400);

    foreach (alarms[i]) begin
      int radial = int'(alarms[i].radial);
      reports[radial] = reports.exists(radial) ? reports[radial] + 1 : 1;
      if (alarms[i].reason != reason || alarms[i].restart != 8'(expected_restart)
          || (alarms[i].azimuth != (alarms[i].radial ^ 16'hA5A5) && alarms[i].azimuth != 16'hFFFF)) begin
        fields_ok  = 1'b0;
        bad_radial = alarms[i].radial;
      end
    end

    for (int i = 0; i < opened; i++) begin
      int radial = int'(first) + i;
      int count  = reports.exists(radial) ? reports[radial] : 0;
      int wanted = 1;
      foreach (sent[k])
        if (sent[k] == radial) wanted = 0;
      expect_that(count == wanted, $sformatf("%s: radial %0d reported %0d times, expected %0d", what, radial,
                                             count, wanted));
    end
    expect_that(alarms.size() == opened - sent.size(),
      $sformatf("%s: %0d alarms, expected %0d", what, alarms.size(), opened - sent.size()));
    expect_that(fields_ok,
      $sformatf("%s: reason %0d, restart %0d and kept azimuth or 0xFFFF in every alarm (first bad radial %0d):%s",
                what, reason, expected_restart, bad_radial, alarm_text()));

    wait_running({what, ", restart"});
    expected_restart++;
  endtask

  // Framer overruns. A radial handed over on the overrun crossing leaves the
  // in-flight list with an alarm of reason 2 and is not reported again at
  // the next fault. A transfer takes place at the proc_clk edge where valid
  // and ready are both high.
  task automatic overrun(logic [15:0] radial, string what);
    int waited = 0;
    @(posedge proc_clk);
    #1;
    overrun_valid  = 1'b1;
    overrun_radial = radial;
    while (overrun_ready !== 1'b1 && waited < 2000) begin
      @(posedge proc_clk);
      #1;
      waited++;
    end
    @(posedge proc_clk);
    #1;
    overrun_valid = 1'b0;
    expect_that(waited < 2000, $sformatf("%s: radial %0d taken within 2,000 proc_clk cycles", what, radial));
  endtask

  task automatic overruns_then_fault();
    string what = "radials 800 to 805 open, 800 sent, 802 to 804 overrun";
    int    count [int];
    bit    fields_ok = 1'b1;

    for (int i = 0; i < 6; i++) begin
      notice(OPEN, 16'(800 + i));
      ctrl_cycles(10);
    end
    notice(SENT, 16'd800);
    ctrl_cycles(20);
    alarms.delete();

    // 803 and 804 back to back, faster than the crossing
    overrun(16'd802, what);
    ctrl_cycles(100);
    overrun(16'd803, what);
    overrun(16'd804, what);
    ctrl_cycles(200);
    foreach (alarms[i]) begin
      count[int'(alarms[i].radial)]++;
      if (alarms[i].reason != REASON_OVERRUN || alarms[i].restart != 8'(expected_restart)
          || (alarms[i].azimuth != (alarms[i].radial ^ 16'hA5A5) && alarms[i].azimuth != 16'hFFFF))
        fields_ok = 1'b0;
    end
    for (int radial = 802; radial <= 804; radial++)
      expect_that(count.exists(radial) && count[radial] == 1,
        $sformatf("%s: radial %0d given an overrun alarm %0d times:%s", what, radial,
                  count.exists(radial) ? count[radial] : 0, alarm_text()));
    expect_that(alarms.size() == 3 && fields_ok,
      $sformatf("%s: three alarms with reason 2, restart %0d and the kept azimuth:%s", what, expected_restart,
                alarm_text()));

    alarms.delete();
    slip_fault();
    ctrl_cycles(400);
    count.delete();
    foreach (alarms[i]) count[int'(alarms[i].radial)]++;
    expect_that(alarms.size() == 2 && count.exists(801) && count.exists(805),
      $sformatf("%s: the fault reports 801 and 805 only:%s", what, alarm_text()));
    wait_running({what, ", restart"});
    expected_restart++;
  endtask

  initial begin
    int number, covered_low, covered_high, sweep_reported;
    int adc_offsets [4] = '{-65, -64, -1, 0};
    int proc_offsets [4][2] = '{'{0, -32}, '{0, 16}, '{1, -32}, '{1, -1}};
    realtime fault_start;

    #100_001;
    ctrl_rst_in   = 1'b0;
    eth_tx_rst_in = 1'b0;
    wait_running("power-up");
    expect_number(0, "after power-up");

    // D2: a proc test reset with one radial open
    notice(OPEN, 16'd10);
    ctrl_cycles(10);
    alarms.delete();
    proc_test_reset("first proc test reset");
    wait_running("after the proc test reset");
    expected_restart++;
    expect_that(alarms.size() == 1 && alarms[0].radial == 10 && alarms[0].reason == REASON_DOMAIN_RESET
                && alarms[0].restart == 0,
      $sformatf("proc test reset reports radial 10 with reason 4 and restart 0:%s", alarm_text()));
    expect_number(expected_restart, "after a proc test reset");

    // D2: a clock fault with one radial open
    notice(OPEN, 16'd11);
    ctrl_cycles(10);
    alarms.delete();
    slip_fault();
    wait_running("after the first fault");
    expected_restart++;
    expect_that(alarms.size() == 1 && alarms[0].radial == 11 && alarms[0].reason == REASON_CLOCK_FAULT
                && alarms[0].restart == expected_restart - 1,
      $sformatf("clock fault reports radial 11 with reason 1 and restart %0d:%s", expected_restart - 1,
                alarm_text()));
    expect_number(expected_restart, "after a clock fault");

    // D3 a): a radial opened in the last proc_clk cycles before a fault. The
    // open edge moves one proc_clk cycle at a time against the slip pulse,
    // from 40 cycles ahead of it to past the point where proc_clk stops.
    covered_low    = 1000;
    covered_high   = -1000;
    sweep_reported = 0;
    for (int offset = -40; offset <= 16; offset++) begin
      logic [15:0] radial;
      int          distance, reports;
      bit          opened;

      radial = 16'(1000 + offset + 40);
      alarms.delete();
      open_time = 0;
      @(posedge ctrl_clk);
      #1;
      fault_start = $realtime + 40 * PERIOD;
      fork
        begin
          #(40 * PERIOD);
          slip_fault();
        end
        begin
          // The request is up for one period, so it meets exactly one proc_clk
          // edge, 1.8 ns later, unless proc_rst is up or the clock has stopped.
          #((40 + offset) * PERIOD);
          request_radial = radial;
          open_request   = 1'b1;
          #(PERIOD);
          open_request = 1'b0;
        end
      join
      ctrl_cycles(200);
      opened   = open_time > 0;
      distance = opened ? int'((proc_assert_time - open_time) / PERIOD) : -1;
      reports  = 0;
      foreach (alarms[i])
        if (alarms[i].radial == radial) reports++;
      if (opened) begin
        expect_that(reports == 1 && alarms.size() == 1 && alarms[0].reason == REASON_CLOCK_FAULT
                    && alarms[0].restart == expected_restart,
          $sformatf("radial opened %0d proc_clk cycles before proc_rst reported once with reason 1 and restart %0d:%s",
                    distance, expected_restart, alarm_text()));
        if (distance < covered_low) covered_low = distance;
        if (distance > covered_high) covered_high = distance;
        sweep_reported += int'(reports == 1);
      end else begin
        expect_that(alarms.size() == 0, $sformatf("no radial opened, none reported:%s", alarm_text()));
      end
      wait_running($sformatf("sweep offset %0d", offset));
      expected_restart++;
    end
    $display("sweep: opens from %0d to %0d proc_clk cycles before proc_rst, %0d reported",
             covered_low, covered_high, sweep_reported);
    expect_that(covered_low <= 1 && covered_high >= 30,
      $sformatf("sweep covers opens from %0d to %0d cycles before proc_rst", covered_low, covered_high));
    expect_number(expected_restart % 256, "after the sweep");

    // D3 b): radial 200 has a frame committed, radial 201 none. An eth_tx
    // reset reports 200 with reason 4 once it is released, and 201 stays.
    notice(OPEN, 16'd200);
    notice(COMMIT, 16'd200);
    notice(OPEN, 16'd201);
    ctrl_cycles(20);
    alarms.delete();
    @(posedge eth_tx_clk);
    #1;
    eth_tx_rst_in = 1'b1;
    ctrl_cycles(20);
    expect_that(alarms.size() == 0, $sformatf("nothing reported while eth_tx is in reset:%s", alarm_text()));
    eth_tx_rst_in = 1'b0;
    ctrl_cycles(40);
    expect_that(alarms.size() == 1 && alarms[0].radial == 200 && alarms[0].reason == REASON_DOMAIN_RESET
                && alarms[0].restart == expected_restart % 256,
      $sformatf("eth_tx reset reports radial 200 only, with reason 4:%s", alarm_text()));

    // 201 completes normally, and a late sent notice for 200 is ignored
    notice(SENT, 16'd201);
    notice(SENT, 16'd200);
    ctrl_cycles(20);
    alarms.delete();
    slip_fault();
    ctrl_cycles(200);
    expect_that(alarms.size() == 0, $sformatf("the list is empty at the next fault:%s", alarm_text()));
    wait_running("after the eth_tx case");
    expected_restart++;

    // more radials in flight than the release 1.0 list held, some left open
    // while later ones are sent, some sent out of order
    radials_open(16'd300, 20, '{300, 301, 302}, 1'b0);
    radials_open(16'd400, 9, '{400}, 1'b1);
    begin
      int later [$];
      for (int radial = 501; radial <= 520; radial++) later.push_back(radial);
      radials_open(16'd500, 21, later, 1'b0);
      later.delete();
      for (int radial = 703; radial <= 723; radial++) later.push_back(radial);
      radials_open(16'd700, 24, later, 1'b0);
    end
    radials_open(16'd600, 6, '{600, 602}, 1'b0);

    // lost invalid-radial requests from the framer
    overruns_then_fault();

    // D2: the number wraps at 256
    while (expected_restart % 256 != 0) begin
      proc_test_reset("wrap", 1'b0);
      wait_running("wrap");
      expected_restart++;
    end
    expect_number(0, "after 256 restarts");
    proc_test_reset("after the wrap");
    wait_running("after the wrap");
    expect_number(1, "one past the wrap");

    // ctrl_rst clears the number
    ctrl_rst_in = 1'b1;
    #200_001;
    ctrl_rst_in = 1'b0;
    wait_running("after ctrl_rst");
    expect_number(0, "after ctrl_rst");

    // test resets that meet a restart
    time_restart();
    expected_restart = 1;
    for (int channel = 0; channel < 3; channel++)
      foreach (adc_offsets[i]) begin
        restart_with_test_reset(4'(2 << channel), 1'b0, adc_offsets[i]);
        expected_restart++;
      end
    restart_with_test_reset(4'b1110, 1'b0, -32);
    expected_restart++;
    foreach (proc_offsets[i]) begin
      restart_with_test_reset(4'b0001, proc_offsets[i][0], proc_offsets[i][1]);
      expected_restart++;
    end
    expect_number(expected_restart, "after the test resets at a restart");

    finish();
  end

  initial watchdog(500ms);

endmodule
