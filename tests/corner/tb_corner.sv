// Corner-turn testbench: drives dwells, logs every transfer for check.py
module tb_corner;
  import rsp_pkg::*;

  // case settings
  int gates, spacing, prt, hv, dwells, dwell_gap, seed;
  int ready_mode, ready_dwell, ready_delay, ready_percent;
  int fault_dwell, fault_pulse, fault_cycles;
  int reset_dwell, reset_pulse, reset_cycles, reset_read;
  int cfg_reset_dwell, cfg_reset_pulse, cfg_reset_cycles;
  int race, race_armed;
  int cut_dwell, cut_pulse, burst_dwell, burst_pulse;
  int settings, setting_shift, load_dwell, load_pulse, load_cycles;
  int clears, clear_offset, fault_reset;
  string log_name;

  logic proc_clk = 1'b0;
  logic proc_rst = 1'b0;
  logic cfg_rst = 1'b0;
  logic fault = 1'b0;
  logic tables_loading = 1'b0;

  always #5 proc_clk = !proc_clk;

  // DUT ports
  logic         pulse_start;
  pulse_info_t  pulse_info;
  logic         gate_valid;
  gate_tag_t    gate_tag;
  iq_t          gate_h, gate_v;
  fit_t         gate_fit;
  logic         vec_valid, vec_ready;
  iq_t          vec_h, vec_v;
  logic [6:0]   vec_index;
  logic [10:0]  vec_gate;
  radial_info_t vec_radial;
  logic         vec_last_gate;
  logic         radial_drop;
  radial_info_t radial_info;
  logic         cfg_wr, cfg_rd;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata, cfg_rdata;
  logic         sram_clk;
  logic [19:0]  sram_a;
  logic [35:0]  sram_dq_o, sram_dq_t, sram_dq_i;
  logic [3:0]   sram_bw_n;
  logic         sram_we_n, sram_ce_n, sram_adv_ld_n, sram_cke_n, sram_oe_n, sram_zz;

  corner_turn dut (
    .proc_clk, .proc_rst, .cfg_rst, .fault, .tables_loading,
    .pulse_start, .pulse_info, .gate_valid, .gate_tag, .gate_h, .gate_v, .gate_fit,
    .vec_valid, .vec_ready, .vec_h, .vec_v, .vec_index, .vec_gate, .vec_radial, .vec_last_gate,
    .radial_drop, .radial_info,
    .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .sram_clk_phase(proc_clk), .sram_clk, .sram_a, .sram_dq_o, .sram_dq_t, .sram_dq_i,
    .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_adv_ld_n, .sram_cke_n, .sram_oe_n, .sram_zz
  );

  int sram_errors, sram_reads, sram_writes, sram_turns;

  zbt_sram sram (
    .clk(proc_clk), .a(sram_a), .bw_n(sram_bw_n), .we_n(sram_we_n), .ce_n(sram_ce_n),
    .adv_ld_n(sram_adv_ld_n), .cke_n(sram_cke_n), .oe_n(sram_oe_n), .zz(sram_zz),
    .reset(proc_rst), .dq_fpga(sram_dq_o), .dq_fpga_t(sram_dq_t), .dq_sram(sram_dq_i),
    .errors(sram_errors), .reads(sram_reads), .writes(sram_writes),
    .turns(sram_turns)
  );

  // schedule, keyed by cycle
  int unsigned pulse_at [longint];
  int unsigned gate_at  [longint];
  longint      first_gate [int];
  longint      cycle = 0;

  always @(posedge proc_clk)
    cycle <= cycle + 1;
  longint      last_event = 0;
  int          errors = 0;
  int          fd;

  function automatic void fail(string text);
    $display("ERROR tb cycle %0d: %s", cycle, text);
    $fdisplay(fd, "E %0d %s", cycle, text);
    errors++;
  endfunction

  // dwell d, pulse p, gate g of the stimulus
  function automatic int unsigned radial_of(int d);
    return 16'(1000 + 7 * d);
  endfunction

  function automatic logic [15:0] azimuth_of(int d, int p);
    return 16'(d * 997 + p * 13);
  endfunction

  function automatic logic missing_of(int d, int p);
    return ((d * 131 + p * 29) % 11) == 3;
  endfunction

  // PRT setting of dwell d. Without +settings every dwell is uniform with a
  // T1 of zero, and with it the classes take turns and T1 uses bits 14:0.
  // +setting_shift gives pulses 1 to 127 the next dwell's setting, so only
  // pulse 0 carries the dwell's own.
  function automatic ratio_t ratio_of(int d);
    return settings != 0 ? ratio_t'(d % 3) : RATIO_UNIFORM;
  endfunction

  function automatic logic [15:0] t1_of(int d);
    return settings != 0 ? 16'((16'h2A55 + 16'h1111 * d) & 16'h7FFF) : 16'd0;
  endfunction

  function automatic pulse_info_t info_of(int d, int p);
    pulse_info_t info;
    logic [15:0] t1;
    ratio_t      ratio;
    t1 = t1_of(setting_shift != 0 && p != 0 ? d + 1 : d);
    ratio = ratio_of(setting_shift != 0 && p != 0 ? d + 1 : d);
    info = '{ratio: ratio, t1: t1, interval: t1, pulse: 16'(d * PULSES + p),
             radial: 16'(radial_of(d)), index: 7'(p), azimuth: azimuth_of(d, p),
             prt_sel: 1'(p), gates: 11'(gates)};
    if (p % 2 == 1 && ratio == RATIO_2_3) info.interval = t1 + t1 / 2;
    if (p % 2 == 1 && ratio == RATIO_3_4) info.interval = t1 + t1 / 3;
    return info;
  endfunction

  task automatic log_pulse(longint now, int d, int p);
    pulse_info_t info;
    info = info_of(d, p);
    $fdisplay(fd, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d", now, d, p, info.radial, info.azimuth,
              info.gates, info.ratio, info.t1, info.interval);
  endtask

  function automatic logic [35:0] sample_of(int d, int p, int g, int channel);
    int unsigned x;
    x = (d * 7919 + p * 104729 + g * 1299709 + channel * 15485863) ^ (seed * 2654435761);
    x = x ^ (x >> 13);
    x = x * 32'h5bd1e995;
    return {x[17:0], x[31:14]} ^ {18'(g), 18'(p)};
  endfunction

  function automatic void schedule_dwell(int d, longint first, bit skip_first_pulse_start);
    first_gate[d] = first;
    for (int p = 0; p < PULSES; p++) begin
      automatic longint start = first + p * prt;
      automatic int     step = d == burst_dwell && p == burst_pulse ? 1 : spacing;
      // a cut dwell stops short and the next dwell start closes it
      if (d == cut_dwell && p >= cut_pulse)
        break;
      if (!(p == 0 && skip_first_pulse_start))
        pulse_at[start - hv] = (d << 8) | p;
      for (int g = 0; g < gates; g++)
        gate_at[start + g * step] = (d << 20) | (p << 12) | g;
      if (start + gates * spacing > last_event)
        last_event = start + gates * spacing;
    end
  endfunction

  // ready
  logic ready_released = 1'b0;

  always @(posedge proc_clk) begin
    case (ready_mode)
      0: vec_ready <= 1'b1;
      1: vec_ready <= ($urandom % 100) < ready_percent;
      default: vec_ready <= ready_released;
    endcase
  end

  // Ownership seen from the pins. DUT internals are sampled at the falling
  // edge, where they hold the value of the current cycle.
  logic [1:0] prior_state [2];
  int         sram_vectors, vector_cycles_max;
  longint     vector_start;

  always @(negedge proc_clk) begin
    if (!proc_rst) begin
      if (!sram_ce_n) begin
        logic [1:0] state;
        state = prior_state[sram_a[19]];
        if (!sram_we_n && state != 2'd1)
          fail($sformatf("write into bank %0d in state %0d", sram_a[19], state));
        if (sram_we_n && state != 2'd3)
          fail($sformatf("read of bank %0d in state %0d", sram_a[19], state));
      end
    end
    prior_state[0] <= dut.bank_state[0];
    prior_state[1] <= dut.bank_state[1];
  end

  // transfers
  logic        stalled = 1'b0;
  logic [78:0] stalled_beat;

  always @(posedge proc_clk) begin
    if (!proc_rst && vec_valid && vec_ready) begin
      $fdisplay(fd, "V %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, vec_index,
                vec_gate, vec_last_gate, vec_radial.radial, vec_radial.azimuth_first,
                vec_radial.azimuth_last, vec_radial.gates, vec_radial.missing_fits,
                vec_radial.invalid, vec_radial.ratio, vec_radial.t1, vec_radial.reason, vec_h, vec_v);
      if (vec_index == 7'd0) begin
        if (vec_gate != 11'd0 && cycle - vector_start > vector_cycles_max)
          vector_cycles_max = int'(cycle - vector_start);
        vector_start = cycle;
        sram_vectors++;
      end
    end
    if (!proc_rst && radial_drop)
      $fdisplay(fd, "D %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, radial_info.radial,
                radial_info.azimuth_first, radial_info.azimuth_last, radial_info.gates,
                radial_info.missing_fits, radial_info.invalid, radial_info.ratio, radial_info.t1,
                radial_info.reason);
    if (!proc_rst && vec_valid && stalled && {vec_h, vec_v, vec_index} != stalled_beat)
      fail("vector beat changed while stalled");
    stalled <= vec_valid && !vec_ready;
    stalled_beat <= {vec_h, vec_v, vec_index};
  end

  // Read data may only return into a half that is loading. A read still in
  // flight at proc_rst must be dropped, even where the half it was meant for
  // would be refilled before it is sent.
  always @(negedge proc_clk)
    if (!proc_rst && dut.ret_valid && dut.half_state[dut.ret_tag[8]] != 2'd1)
      fail($sformatf("read data returned into half %0d in state %0d", dut.ret_tag[8],
                     dut.half_state[dut.ret_tag[8]]));

  // No drain may start while tables_loading is high. The level and the bank
  // states are taken at each rising edge, so a bank that goes from full to
  // draining at an edge is checked against the level the DUT saw there.
  logic       loading_at_edge = 1'b0;
  logic [1:0] state_at_edge [2];
  int         held_cycles = 0;

  always @(posedge proc_clk) begin
    loading_at_edge  <= tables_loading;
    state_at_edge[0] <= dut.bank_state[0];
    state_at_edge[1] <= dut.bank_state[1];
    if (!proc_rst && tables_loading && (dut.bank_state[0] == 2'd2 || dut.bank_state[1] == 2'd2))
      held_cycles++;
  end

  always @(negedge proc_clk)
    if (!proc_rst && loading_at_edge)
      for (int b = 0; b < 2; b++)
        if (state_at_edge[b] == 2'd2 && dut.bank_state[b] == 2'd3)
          fail($sformatf("bank %0d started draining while tables_loading was high", b));

  // race trigger on the last read of a drained bank
  longint race_fire = -1;

  always @(negedge proc_clk) begin
    if (race_armed == 1 && dut.read_issue && dut.last_read_gate && dut.read_word == 8'd250) begin
      race_fire <= cycle + 5 + race;
      race_armed <= 2;
    end
  end

  task automatic log_register(string name, logic [7:0] address);
    @(negedge proc_clk);
    cfg_rd = 1'b1;
    cfg_addr = address;
    @(negedge proc_clk);
    cfg_rd = 1'b0;
    $fdisplay(fd, "R %s %0d", name, cfg_rdata);
  endtask

  // Host clears placed on hardware events, each in the event's own cycle or
  // clear_offset cycles later. A clear that meets another on a different
  // register cannot be placed and fails the case.
  logic [39:0] clear_at [longint];

  function automatic void schedule_clear(longint at, logic [7:0] address, logic [31:0] data);
    if (clear_at.exists(at) && clear_at[at][39:32] != address)
      fail($sformatf("clears of %02x and %02x in one cycle", clear_at[at][39:32], address));
    else if (clear_at.exists(at))
      clear_at[at][31:0] = clear_at[at][31:0] | data;
    else
      clear_at[at] = {address, data};
  endfunction

  // main loop
  longint stop_at;
  longint reset_at = -1, reset_end = -1, fault_at = -1, cfg_reset_at = -1, load_at = -1;
  logic [31:0] radials_before;
  int     next_dwell;

  initial begin
    if (!$value$plusargs("gates=%d", gates)) gates = 4;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 16;
    if (!$value$plusargs("prt=%d", prt)) prt = gates * spacing + 24;
    if (!$value$plusargs("hv=%d", hv)) hv = 40;
    if (!$value$plusargs("dwells=%d", dwells)) dwells = 3;
    if (!$value$plusargs("dwell_gap=%d", dwell_gap)) dwell_gap = 200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready_mode=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("ready_dwell=%d", ready_dwell)) ready_dwell = 0;
    if (!$value$plusargs("ready_delay=%d", ready_delay)) ready_delay = 0;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 50;
    if (!$value$plusargs("fault_dwell=%d", fault_dwell)) fault_dwell = -1;
    if (!$value$plusargs("fault_pulse=%d", fault_pulse)) fault_pulse = 0;
    if (!$value$plusargs("fault_cycles=%d", fault_cycles)) fault_cycles = 20;
    if (!$value$plusargs("reset_dwell=%d", reset_dwell)) reset_dwell = -1;
    if (!$value$plusargs("reset_pulse=%d", reset_pulse)) reset_pulse = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 5;
    if (!$value$plusargs("reset_read=%d", reset_read)) reset_read = 0;
    if (!$value$plusargs("cfg_reset_dwell=%d", cfg_reset_dwell)) cfg_reset_dwell = -1;
    if (!$value$plusargs("cfg_reset_pulse=%d", cfg_reset_pulse)) cfg_reset_pulse = 0;
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles)) cfg_reset_cycles = 6;
    if (!$value$plusargs("race=%d", race)) race = -100;
    if (!$value$plusargs("cut_dwell=%d", cut_dwell)) cut_dwell = -1;
    if (!$value$plusargs("cut_pulse=%d", cut_pulse)) cut_pulse = PULSES;
    if (!$value$plusargs("burst_dwell=%d", burst_dwell)) burst_dwell = -1;
    if (!$value$plusargs("burst_pulse=%d", burst_pulse)) burst_pulse = 0;
    if (!$value$plusargs("settings=%d", settings)) settings = 0;
    if (!$value$plusargs("setting_shift=%d", setting_shift)) setting_shift = 0;
    if (!$value$plusargs("load_dwell=%d", load_dwell)) load_dwell = -1;
    if (!$value$plusargs("load_pulse=%d", load_pulse)) load_pulse = 0;
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = 0;
    if (!$value$plusargs("clears=%d", clears)) clears = 0;
    if (!$value$plusargs("clear_offset=%d", clear_offset)) clear_offset = 0;
    if (!$value$plusargs("fault_reset=%d", fault_reset)) fault_reset = 0;
    if (!$value$plusargs("log=%s", log_name)) log_name = "corner.log";
    void'($urandom(seed));
    race_armed = race == -100 ? 0 : 1;

    fd = $fopen(log_name, "w");
    $fdisplay(fd, "C gates %0d spacing %0d prt %0d hv %0d dwells %0d cut_dwell %0d cut_pulse %0d burst_dwell %0d burst_pulse %0d load_dwell %0d clears %0d clear_offset %0d fault_dwell %0d",
              gates, spacing, prt, hv, dwells, cut_dwell, cut_pulse, burst_dwell, burst_pulse, load_dwell,
              clears, clear_offset, fault_dwell);

    pulse_start = 1'b0;
    pulse_info = '0;
    gate_valid = 1'b0;
    gate_tag = '0;
    gate_h = '0;
    gate_v = '0;
    gate_fit = '0;
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    sram_vectors = 0;
    vector_cycles_max = 0;

    // the race case leaves the third dwell to the trigger
    next_dwell = race_armed != 0 ? 2 : dwells;
    for (int d = 0; d < next_dwell; d++)
      schedule_dwell(d, 100 + hv + d * (PULSES * prt + dwell_gap), 1'b0);
    if (reset_dwell >= 0)
      reset_at = first_gate[reset_dwell] + reset_pulse * prt + 3;
    if (fault_dwell >= 0)
      fault_at = first_gate[fault_dwell] + fault_pulse * prt + 3;
    if (cfg_reset_dwell >= 0)
      cfg_reset_at = first_gate[cfg_reset_dwell] + cfg_reset_pulse * prt + 3;
    if (load_dwell >= 0)
      load_at = first_gate[load_dwell] + load_pulse * prt + 3;

    // an edge on the reset, so that asynchronous presets take effect
    #1 proc_rst = 1'b1;
    cfg_rst = 1'b1;
    repeat (4) @(negedge proc_clk);
    proc_rst = 1'b0;
    cfg_rst = 1'b0;
    stop_at = -1;

    // Inputs change at the falling edge, away from the edge the DUT samples.
    forever begin
      @(negedge proc_clk);
      begin
        automatic longint now = cycle;

        pulse_start = 1'b0;
        gate_valid = 1'b0;
        cfg_rd = 1'b0;
        cfg_wr = 1'b0;

        // pulses
        if (pulse_at.exists(now)) begin
          automatic int d = pulse_at[now] >> 8;
          automatic int p = pulse_at[now] & 8'hff;
          pulse_start = 1'b1;
          pulse_info = info_of(d, p);
          log_pulse(now, d, p);
        end

        // gates
        if (gate_at.exists(now)) begin
          automatic int d = gate_at[now] >> 20;
          automatic int p = (gate_at[now] >> 12) & 8'hff;
          automatic int g = gate_at[now] & 12'hfff;
          gate_valid = 1'b1;
          gate_tag = '{index: 7'(p), gate: 11'(g), first: g == 0, last: g == gates - 1};
          gate_h = sample_of(d, p, g, 0);
          gate_v = sample_of(d, p, g, 1);
          gate_fit = '{pulse: 16'(d * PULSES + p), phase: 16'd0, amplitude: 16'd0,
                        missing: missing_of(d, p)};
          $fdisplay(fd, "G %0d %0d %0d %0d %0d %0d %0d", now, d, p, g, missing_of(d, p),
                    sample_of(d, p, g, 0), sample_of(d, p, g, 1));
        end

        // clears in the cycle of each counted event: a dwell start (of
        // ERRORS bit 1 where it cuts a dwell), a drop, the load of a
        // radial's last beat (beat 126 of the last gate accepted with the
        // next beat ready) and a gate that finds the write queue full
        if (clears != 0) begin
          if (gate_valid && gate_tag.first && gate_tag.index == 7'd0) begin
            if (cut_dwell >= 0 && (gate_at[now] >> 20) == cut_dwell + 1)
              schedule_clear(now + clear_offset, 8'h08, 32'h2);
            else
              schedule_clear(now + clear_offset, 8'h0c, '0);
          end
          if (gate_valid && dut.queue_full)
            schedule_clear(now + clear_offset, 8'h08, 32'h1);
          if (radial_drop)
            schedule_clear(now + clear_offset, 8'h04, '0);
          if (vec_valid && vec_ready && vec_index == 7'd126 && vec_last_gate)
            schedule_clear(now + clear_offset, 8'h10, '0);
          if (clear_at.exists(now)) begin
            cfg_wr = 1'b1;
            cfg_addr = clear_at[now][39:32];
            cfg_wdata = clear_at[now][31:0];
            $fdisplay(fd, "W %0d %0d %0d", now, clear_at[now][39:32], clear_at[now][31:0]);
            clear_at.delete(now);
          end
        end

        // ready release
        if (ready_mode == 2 && first_gate.exists(ready_dwell)
            && now >= first_gate[ready_dwell] + ready_delay)
          ready_released = 1'b1;

        // table load in the clutter filter, which no proc_rst ends
        if (now == load_at) begin
          tables_loading = 1'b1;
          $fdisplay(fd, "L %0d 1", now);
        end
        if (load_at >= 0 && now == load_at + load_cycles) begin
          tables_loading = 1'b0;
          $fdisplay(fd, "L %0d 0", now);
        end

        // A fault alone aborts nothing and only shows in STATUS bit 9, since
        // at the top level proc_rst always comes with it.
        if (now == fault_at) begin
          fault = 1'b1;
          $fdisplay(fd, "F %0d", now);
        end
        if (now == fault_at + fault_cycles)
          fault = 1'b0;
        if (fault_at >= 0 && (now == fault_at + 10 || now == fault_at + fault_cycles + 10)) begin
          cfg_rd = 1'b1;
          cfg_addr = 8'h00;
        end
        if (fault_at >= 0 && (now == fault_at + 12 || now == fault_at + fault_cycles + 12)
            && cfg_rdata[9] != (now == fault_at + 12))
          fail($sformatf("STATUS %h %0d cycles after the fault rose", cfg_rdata, now - fault_at));

        // Proc reset, then a register read and a pulse in the first cycle
        // after it. With fault_reset the fault rises and falls with
        // proc_rst, as the supervisor drives both at a clock fault. With
        // reset_read the reset waits from reset_at for a cycle with a read in
        // every stage of the SRAM controller.
        if (reset_at >= 0 && reset_end < 0 && now >= reset_at
            && (reset_read == 0
                || dut.sram.s1_read && dut.sram.s2_read && dut.sram.s3_read && dut.sram.s4_read)) begin
          $display("tb_corner: proc_rst at cycle %0d, reads in stages 1 to 4 %b", now,
                   {dut.sram.s1_read, dut.sram.s2_read, dut.sram.s3_read, dut.sram.s4_read});
          proc_rst = 1'b1;
          if (fault_reset != 0)
            fault = 1'b1;
          reset_end = now + reset_cycles;
          $fdisplay(fd, "A %0d reset", now);
          for (int d = reset_dwell; d < dwells; d++)
            first_gate.delete(d);
          pulse_at.delete();
          gate_at.delete();
          last_event = now;
          for (int d = reset_dwell + 1; d < dwells; d++)
            schedule_dwell(d, reset_end + 1 + (d - reset_dwell - 1) * (PULSES * prt + dwell_gap),
                           d == reset_dwell + 1);
        end
        if (now == reset_end) begin
          proc_rst = 1'b0;
          if (fault_reset != 0)
            fault = 1'b0;
          cfg_rd = 1'b1;
          cfg_addr = 8'h00;
          pulse_start = 1'b1;
          pulse_info = info_of(reset_dwell + 1, 0);
          log_pulse(now, reset_dwell + 1, 0);
        end
        if (reset_end >= 0 && now == reset_end + 2 && cfg_rdata[3:0] != 4'd0)
          fail($sformatf("status after reset shows banks %h", cfg_rdata[3:0]));

        // cfg_rst alone: the datapath runs on, a counter clear during it is
        // refused, and a read in the first cycle after it sees the old count
        if (cfg_reset_at >= 0) begin
          if (now == cfg_reset_at - 4) begin
            cfg_rd = 1'b1;
            cfg_addr = 8'h0c;
          end
          if (now == cfg_reset_at - 3)
            radials_before = cfg_rdata;
          if (now == cfg_reset_at)
            cfg_rst = 1'b1;
          if (now == cfg_reset_at + 2) begin
            cfg_wr = 1'b1;
            cfg_addr = 8'h0c;
            cfg_wdata = '0;
          end
          if (now == cfg_reset_at + 4) begin
            cfg_rd = 1'b1;
            cfg_addr = 8'h00;
          end
          if (now == cfg_reset_at + 6 && cfg_rdata != radials_before)
            fail($sformatf("read during cfg_rst was served: read data %h, held %h", cfg_rdata, radials_before));
          if (now == cfg_reset_at + cfg_reset_cycles) begin
            cfg_rst = 1'b0;
            cfg_rd = 1'b1;
            cfg_addr = 8'h0c;
          end
          if (now == cfg_reset_at + cfg_reset_cycles + 1) begin
            if (radials_before == 0)
              fail("no radial counted before cfg_rst");
            if (cfg_rdata != radials_before)
              fail($sformatf("RADIALS_IN %0d after cfg_rst, %0d before", cfg_rdata, radials_before));
          end
        end

        // race: the first pulse of the third dwell goes out early, its first gate on the trigger
        if (race_armed == 1 && now == first_gate[1] + PULSES * prt + 20) begin
          pulse_start = 1'b1;
          pulse_info = info_of(2, 0);
          log_pulse(now, 2, 0);
        end
        if (race_armed == 2 && now + 1 == race_fire) begin
          schedule_dwell(2, race_fire, 1'b1);
          race_armed = 3;
        end

        // end of the run, once the unit has been idle for a while
        if (race_armed != 1 && race_armed != 2 && now > last_event && !vec_valid && !tables_loading
            && dut.bank_state[0] == 2'd0 && dut.bank_state[1] == 2'd0
            && dut.half_state[0] == 2'd0 && dut.half_state[1] == 2'd0) begin
          if (stop_at < 0)
            stop_at = now + 200;
        end else begin
          stop_at = -1;
        end
        if ((stop_at >= 0 && now >= stop_at) || now > 4_000_000) begin
          if (now > 4_000_000)
            fail("run did not finish");
          break;
        end
      end
    end

    if (reset_at >= 0 && reset_end < 0)
      fail("proc_rst was never driven");

    // ERRORS, then a write of 1 to both bits and a second read
    log_register("errors", 8'h08);
    @(negedge proc_clk);
    cfg_wr = 1'b1;
    cfg_addr = 8'h08;
    cfg_wdata = 32'h3;
    @(negedge proc_clk);
    cfg_wr = 1'b0;
    log_register("errors_cleared", 8'h08);
    log_register("drops", 8'h04);
    log_register("radials_in", 8'h0c);
    log_register("radials_out", 8'h10);

    $fdisplay(fd, "S reads %0d writes %0d turns %0d vectors %0d vector_cycles_max %0d held %0d", sram_reads,
              sram_writes, sram_turns, sram_vectors, vector_cycles_max, held_cycles);
    errors += sram_errors;
    $fdisplay(fd, "X %0d", errors);
    $fclose(fd);
    $display("tb_corner: %0d errors, %0d SRAM reads, %0d writes", errors, sram_reads, sram_writes);
    $finish;
  end

endmodule
