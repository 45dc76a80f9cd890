// Top-level testbench of rsp_top
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// The radar is brought up through the register link as a host would do it.
// The ADC drivers play noise and, from each trigger seen on trig_out, the
// pulse's burst and echoes. The testbench records where every ADC sample
// entered proc_clk, every pulse_info and every trigger, hands the record to
// model/chain.py at the end, and compares each moments and time-series frame
// seen on the RGMII pins with the frames the model expects.
/* verilator lint_off BLKSEQ */
module tb_top;
  import rsp_pkg::*;

  // clocks
  logic radar_clk, adc_h_sample_clk, adc_v_sample_clk, adc_b_sample_clk;
  logic osc_25m, osc_48m;

  // The rates build (TB_TOP_RATES) takes fixed periods of an even number of
  // picoseconds, so that the edges of different clocks fall in the same
  // time slot of the simulator. The radar reference runs 64 ppm fast,
  // osc_48m toggles with its falling edges, and the transmit clock made
  // from osc_25m has its edges together with those of rgmii_rxc, which the
  // PHY model puts 2.75 ns after its 8 ns grid. The build also runs with
  // equal ADC timing only and without the SRAM traces, whose timing the zbt
  // checks of the top-level list cover.
`ifdef TB_TOP_RATES
  localparam real RADAR_PERIOD_PS = 10416.0, RADAR_START_PPM = 0.0;
  localparam real OSC_25_PERIOD_PS = 40000.0, OSC_25_START_PPM = 0.0, OSC_25_START_PS = 2750.0;
  localparam real OSC_48_PERIOD_PS = 20832.0, OSC_48_START_PPM = 0.0, OSC_48_START_PS = 5208.0;
  localparam real DRIFT_STEP_PPM = 0.0;
  localparam bit  EQUAL_ADC_TIMING = 1'b1;
  localparam bit  SRAM_PIN_TIMING = 1'b0;
`else
  localparam real RADAR_PERIOD_PS = 10416.667, RADAR_START_PPM = -20.0;
  localparam real OSC_25_PERIOD_PS = 40000.0, OSC_25_START_PPM = 35.0, OSC_25_START_PS = 3100.0;
  localparam real OSC_48_PERIOD_PS = 20833.333, OSC_48_START_PPM = -41.0, OSC_48_START_PS = 1700.0;
  localparam real DRIFT_STEP_PPM = 0.05;
  localparam bit  EQUAL_ADC_TIMING = 1'b0;
  localparam bit  SRAM_PIN_TIMING = 1'b1;
`endif

  clock_source #(.PERIOD_PS(RADAR_PERIOD_PS), .TOLERANCE_PPM(50.0), .START_PPM(RADAR_START_PPM),
                 .STEP_PPM(DRIFT_STEP_PPM), .SEED(11)) radar_reference (.clk(radar_clk));
  locked_clock #(.SKEW_PS(40.0), .JITTER_PS(3.0), .SEED(21), .BYPASS(EQUAL_ADC_TIMING)) h_clock (
    .reference(radar_clk), .clk(adc_h_sample_clk));
  locked_clock #(.SKEW_PS(260.0), .JITTER_PS(3.0), .SEED(22), .BYPASS(EQUAL_ADC_TIMING)) v_clock (
    .reference(radar_clk), .clk(adc_v_sample_clk));
  locked_clock #(.SKEW_PS(520.0), .JITTER_PS(3.0), .SEED(23), .BYPASS(EQUAL_ADC_TIMING)) b_clock (
    .reference(radar_clk), .clk(adc_b_sample_clk));
  clock_source #(.PERIOD_PS(OSC_25_PERIOD_PS), .TOLERANCE_PPM(50.0), .START_PPM(OSC_25_START_PPM),
                 .STEP_PPM(DRIFT_STEP_PPM), .SEED(31), .START_PS(OSC_25_START_PS)) oscillator_25 (.clk(osc_25m));
  clock_source #(.PERIOD_PS(OSC_48_PERIOD_PS), .TOLERANCE_PPM(50.0), .START_PPM(OSC_48_START_PPM),
                 .STEP_PPM(DRIFT_STEP_PPM), .SEED(41), .START_PS(OSC_48_START_PS)) oscillator_48 (.clk(osc_48m));

  // pins
  logic [6:0]  adc_h_data, adc_v_data, adc_b_data;
  logic        adc_h_dco, adc_v_dco, adc_b_dco;
  logic        trig_out, blank_out, adc_sclk, adc_pdn, ssi_clk, ssi_data, reboot_n;
  wire         adc_sdio;
  logic [2:0]  adc_cs_n;
  logic        sram_clk, sram_we_n, sram_ce_n, sram_adv_ld_n, sram_cke_n, sram_oe_n, sram_zz;
  logic [19:0] sram_a;
  wire  [35:0] sram_dq;
  logic [3:0]  sram_bw_n;
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl, phy_mdc, phy_rst_n;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi, flash_miso;
  logic [3:0]  led;

  rsp_top dut (.*, .phy_int_n(1'b1));

  // models
  adc_model #(.EQUAL_TIMING(EQUAL_ADC_TIMING)) adc_h (
    .sample_clk(adc_h_sample_clk), .dco(adc_h_dco), .data(adc_h_data), .sclk(adc_sclk),
    .cs_n(adc_cs_n[0]), .sdio(adc_sdio), .pdn(adc_pdn));
  adc_model #(.EQUAL_TIMING(EQUAL_ADC_TIMING)) adc_v (
    .sample_clk(adc_v_sample_clk), .dco(adc_v_dco), .data(adc_v_data), .sclk(adc_sclk),
    .cs_n(adc_cs_n[1]), .sdio(adc_sdio), .pdn(adc_pdn));
  adc_model #(.EQUAL_TIMING(EQUAL_ADC_TIMING)) adc_b (
    .sample_clk(adc_b_sample_clk), .dco(adc_b_dco), .data(adc_b_data), .sclk(adc_sclk),
    .cs_n(adc_cs_n[2]), .sdio(adc_sdio), .pdn(adc_pdn));

  logic sram_fpga_drive;
  assign sram_fpga_drive = !dut.sram_dq_t[0];

  zbt_model #(.CORNER(0), .PIN_TIMING(SRAM_PIN_TIMING)) sram (
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_adv_ld_n,
    .sram_cke_n, .sram_oe_n, .sram_zz, .fpga_clk(dut.proc_clk), .fpga_drive(sram_fpga_drive)
  );

  tb_top_host host (.rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
                    .phy_mdc, .phy_mdio, .phy_rst_n);

  logic [15:0] encoder_position, encoder_latched;

  encoder_model encoder (.clk(osc_48m), .gray(1'b1), .disconnect(1'b0), .ssi_clk, .ssi_data,
                         .position(encoder_position), .latched(encoder_latched));

  logic flash_clock;
  assign flash_clock = dut.flash.mclk_out.MCLK;

  flash_model flash (.sclk(flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // no port takes a transfer while the logic behind it is in reset
  // The flat netlist has few of the nets the guard watches, so the gate-level
  // run takes a stand-in that reports zero.
`ifdef GATE_NETLIST
  reset_guard_absent guard ();
`else
  reset_guard guard (
    .ctrl_clk(dut.ctrl_clk), .ctrl_rst(dut.ctrl_rst), .proc_clk(dut.proc_clk), .proc_rst(dut.proc_rst),
    .eth_tx_clk(dut.eth_tx_clk), .eth_tx_rst(dut.eth_tx_rst),
    .eth_rx_clk(dut.ethernet.eth_rx_clk), .eth_rx_rst(dut.ethernet.eth_rx_rst), .rx_flush(dut.ethernet.rx_flush),
    .adc_clk({dut.adc_b_clk, dut.adc_v_clk, dut.adc_h_clk}), .adc_rst({dut.adc_b_rst, dut.adc_v_rst, dut.adc_h_rst}),
    .rb_req(dut.rb_req), .cfg_access(|dut.cfg_wr || |dut.cfg_rd), .unit_access(|dut.unit_wr || |dut.unit_rd),
    .adc_valid({dut.adc_b_valid, dut.adc_v_valid, dut.adc_h_valid}),
    .adc_write_moved({!dut.capture_b.core.crossing.write_rst, !dut.capture_v.core.crossing.write_rst,
                      !dut.capture_h.core.crossing.write_rst}),
    .align_command({dut.capture_b.core.cmd_valid, dut.capture_v.core.cmd_valid, dut.capture_h.core.cmd_valid}),
    .sram_ce_n,
    .rx_write(dut.ethernet.rx_wr_valid && dut.ethernet.rx_wr_ready),
    .rx_read(dut.ethernet.rx_rd_valid && dut.ethernet.rx_rd_ready),
    .alarm_write(dut.ethernet.alarm_wr_valid && dut.ethernet.alarm_wr_ready),
    .reply_write(dut.ethernet.reply_wr_valid && dut.ethernet.reply_wr_ready),
    .moments_write(dut.mom_fifo_valid && dut.mom_fifo_ready), .series_write(dut.ts_fifo_valid && dut.ts_fifo_ready),
    .transmit_take(dut.ethernet.queue_valid & dut.ethernet.queue_ready),
    .tx_config(dut.ethernet.tx_config_valid), .rx_config(dut.ethernet.rx_config_valid),
    .radial_open_taken(dut.timer.decide && dut.timer.start_dwell),
    .radial_open_seen(dut.supervision_unit.open_valid)
  );
`endif

  // From random state (+verilator+rand+reset) a flop keeps its power-up
  // value until the first edge of its clock, even under a reset that is high
  // from time 0, because such a reset makes no event in this simulator. The
  // runner starts these cases with the assertions off, since the moment
  // estimator's one-hot step is random until then, and they are turned on at
  // the first release of proc_rst. One bad frame is allowed before the first
  // release of eth_tx_rst, for the TX_CTL half cycle that eth_tx's random
  // tx_er can make at the first eth_tx_clk edge. The reset guard skips the
  // first edge of every clock for the same reason.
  bit random_state = 1'b0, assertions_started = 1'b0, eth_tx_started = 1'b0;

  initial begin
    random_state = $test$plusargs("verilator+rand+reset+");
    if (random_state) host.bad_frames_allowed = 1;
  end

  always @(negedge dut.proc_rst) if (!assertions_started && $realtime > 0) begin
    assertions_started = 1'b1;
    $asserton;
  end

  always @(negedge dut.eth_tx_rst) if (random_state && !eth_tx_started && $realtime > 0) begin
    eth_tx_started = 1'b1;
    if (host.bad_frames_allowed > 0) host.bad_frames_allowed--;
  end

  // result
  int    failures = 0;
  string case_name = "basic";

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("%t FAIL %s", $realtime, message);
  endtask

  // stimulus
  localparam int NOISE_MAX = 1 << 20;
  localparam int WAVE_MAX  = 1 << 22;
  localparam int BURST_MAX_WORDS = 1 << 18;

  logic [13:0] noise_h [NOISE_MAX];
  logic [13:0] noise_v [NOISE_MAX];
  logic [13:0] noise_b [NOISE_MAX];
  logic [13:0] wave_h [WAVE_MAX];
  logic [13:0] wave_v [WAVE_MAX];
  logic [13:0] wave_b [BURST_MAX_WORDS];
  int noise_words, pulses_stored, length_hv, length_b, start_b, gates, prt, dwells;
  int encoder_start = 'h1234;
  int encoder_millidegrees = 18000;
  int config_address [$];
  int config_data [$];
  string script [$];
  int censor_gates [$];
  int staggered_order_min = 0;
  realtime held_from = 0, held_to = 0;
  string stim_folder, record_path, expected_path;
  int record;

  task automatic load_stimulus();
    int    file, value, address, data;
    string key;
    file = $fopen({stim_folder, "/tb.txt"}, "r");
    if (file == 0) $fatal(1, "no stimulus in %s", stim_folder);
    while ($fscanf(file, "%s", key) == 1) begin
      if (key == "write") begin
        void'($fscanf(file, "%h %h", address, data));
        config_address.push_back(address);
        config_data.push_back(data);
      end else if (key == "step") begin
        automatic string line;
        void'($fgets(line, file));
        script.push_back(line);
      end else begin
        void'($fscanf(file, "%d", value));
        case (key)
          "noise_words":   noise_words = value;
          "pulses_stored": pulses_stored = value;
          "length_hv":     length_hv = value;
          "length_b":      length_b = value;
          "start_b":       start_b = value;
          "gates":         gates = value;
          "prt":           prt = value;
          "dwells":        dwells = value;
          "encoder_start": encoder_start = value;
          "encoder_millidegrees": encoder_millidegrees = value;
          "censor_gate":   censor_gates.push_back(value);
          "staggered_order_min": staggered_order_min = value;
          default: $fatal(1, "unknown stimulus key %s", key);
        endcase
      end
    end
    $fclose(file);
    if (noise_words > NOISE_MAX || pulses_stored * length_hv > WAVE_MAX || pulses_stored * length_b > BURST_MAX_WORDS)
      $fatal(1, "stimulus larger than the testbench arrays");
    $readmemh({stim_folder, "/noise_h.hex"}, noise_h, 0, noise_words - 1);
    $readmemh({stim_folder, "/noise_v.hex"}, noise_v, 0, noise_words - 1);
    $readmemh({stim_folder, "/noise_b.hex"}, noise_b, 0, noise_words - 1);
    $readmemh({stim_folder, "/wave_h.hex"}, wave_h, 0, pulses_stored * length_hv - 1);
    $readmemh({stim_folder, "/wave_v.hex"}, wave_v, 0, pulses_stored * length_hv - 1);
    $readmemh({stim_folder, "/wave_b.hex"}, wave_b, 0, pulses_stored * length_b - 1);
  endtask

  // ADC drivers: each trigger on trig_out starts the next stored pulse on
  // every channel two samples later, so the sample being set up is never
  // the one that starts it.
  longint launches [3] = '{default: 0};
  localparam int TRIGGERS_MAX = 8192;

  longint trigger_sample [3][TRIGGERS_MAX];
  int     triggers_seen = 0;

  function automatic logic [13:0] code(input int channel, input longint sample);
    int index = int'(sample % longint'(noise_words));
    int value = int'($signed(channel == 0 ? noise_h[index] : channel == 1 ? noise_v[index] : noise_b[index]));
    for (int t = triggers_seen - 1; t >= 0; t--) begin
      if (trigger_sample[channel][t] <= sample) begin
        automatic longint offset = sample - trigger_sample[channel][t];
        automatic int     row = t % pulses_stored;
        if (channel == 2) begin
          if (offset >= start_b && offset < start_b + length_b)
            value += int'($signed(wave_b[row * length_b + int'(offset) - start_b]));
        end else if (offset < length_hv) begin
          value += int'($signed(channel == 0 ? wave_h[row * length_hv + int'(offset)]
                                             : wave_v[row * length_hv + int'(offset)]));
        end
        break;
      end
    end
    if (value > 8191) value = 8191;
    if (value < -8192) value = -8192;
    return 14'(value);
  endfunction

  bit stimulus_ready = 1'b0;

  always @(negedge adc_h_sample_clk) if (stimulus_ready) adc_h.ramp = code(0, launches[0]);
  always @(negedge adc_v_sample_clk) if (stimulus_ready) adc_v.ramp = code(1, launches[1]);
  always @(negedge adc_b_sample_clk) if (stimulus_ready) adc_b.ramp = code(2, launches[2]);
  always @(posedge adc_h_sample_clk) launches[0]++;
  always @(posedge adc_v_sample_clk) launches[1]++;
  always @(posedge adc_b_sample_clk) launches[2]++;

  always @(posedge trig_out) if (stimulus_ready && triggers_seen < TRIGGERS_MAX) begin
    for (int channel = 0; channel < 3; channel++) begin
      trigger_sample[channel][triggers_seen] = launches[channel] + 1;
      $fdisplay(record, "trigger %0d %0d %0d", channel, launches[channel] + 1, triggers_seen);
    end
    triggers_seen++;
  end

  // proc_clk probes. Each value is read at the edge that ends its cycle, and
  // cycle 0 is the first cycle after proc_rst is released.
  longint cycle = -1;
  int     epochs = 0;
  bit     offset_found [3];
  longint offset [3];
  longint latency [3];
  longint first_latency [3] = '{default: -1};
  longint first_valid [3];
  int     capture_errors = 0;
  bit     timer_enabled = 1'b0;

  // Set by a case before it stops or drops data clocks, so that the samples
  // between the disturbance and the next release of proc_rst are not
  // checked. The slip or fault that follows is what the case checks.
  bit     disturbed = 1'b0;
  int     pulse_count = 0;
  int     last_radial = -1, last_index = -1;
  longint fit_cycle [int];
  int     fit_margin_min = 1 << 30;
  int     late_fits = 0;
  bit     radial_started [string];
  bit     radial_complete [string];

  // fit_valid to the queue write (burst_pkg), and hv_valid to gate_valid
  // in the derotator (7 cycles in the burst fit model)
  localparam int QUEUE_WRITE_LATENCY = burst_pkg::QUEUE_WRITE_LATENCY;
  localparam int GATE_LATENCY = 8;

  function automatic logic [13:0] probe_sample(input int channel);
    case (channel)
      0:       return dut.adc_h_sample;
      1:       return dut.adc_v_sample;
      default: return dut.adc_b_sample;
    endcase
  endfunction

  function automatic logic probe_valid(input int channel);
    case (channel)
      0:       return dut.adc_h_valid;
      1:       return dut.adc_v_valid;
      default: return dut.adc_b_valid;
    endcase
  endfunction

  always @(posedge dut.proc_rst) if (cycle >= 0) begin
    $fdisplay(record, "end %0d 1", cycle);
    cycle = -1;
  end

  always @(posedge dut.proc_clk) begin
    if (dut.proc_rst) begin
      cycle = -1;
    end else begin
      cycle++;
      if (cycle == 0) begin
        epochs++;
        $fdisplay(record, "epoch");
        disturbed = 1'b0;
        previous_cycle = -1;
        for (int channel = 0; channel < 3; channel++) begin
          offset_found[channel] = 1'b0;
          collected[channel] = 0;
        end
      end
      for (int channel = 0; channel < 3; channel++) check_sample(channel);

      if (dut.pulse_start) begin
        automatic pulse_info_t info = dut.pulse_info;
        $fdisplay(record, "pulse %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, info.pulse, info.radial, info.index,
                  info.azimuth, info.prt_sel, info.gates, int'(info.ratio), info.t1, info.interval);
        pulse_count++;
        last_radial = int'(info.radial);
        last_index  = int'(info.index);
        if (info.index == 0) radial_started[$sformatf("%0d.%0d", epochs, info.radial)] = 1'b1;
        if (info.index == 7'd127 && radial_started.exists($sformatf("%0d.%0d", epochs, info.radial)))
          radial_complete[$sformatf("%0d.%0d", epochs, info.radial)] = 1'b1;
        check_setting(info);
        if (cycle % GRID_CYCLES != 0) fail($sformatf("trigger at cycle %0d, off the gate grid", cycle));
        if (!timer_enabled) fail($sformatf("trigger at cycle %0d before the host enabled the timer", cycle));
      end

      // fit queued frames_before gate 0 of its pulse reaches the derotator
      // The netlist has no logic for gate_fit.pulse, which the corner turn
      // never reads, so the fit margin (R11) is checked on the RTL only.
`ifndef GATE_NETLIST
      if (dut.fit_valid) fit_cycle[int'(dut.fit.pulse)] = cycle;
      if (dut.gate_valid && dut.gate_tag.first) begin
        automatic int pulse = int'(dut.gate_fit.pulse);
        if (!fit_cycle.exists(pulse)) begin
          late_fits++;
        end else begin
          automatic int margin = int'(cycle - GATE_LATENCY - fit_cycle[pulse] - QUEUE_WRITE_LATENCY);
          if (margin < fit_margin_min) fit_margin_min = margin;
          if (margin < 0) late_fits++;
          fit_cycle.delete(pulse);
        end
      end
`endif
    end
  end

  // What only the run fixes at the clutter filter: the cycle at which each
  // clutter register write lands, each gate's first beat in and beat 127 out,
  // each drop beat, and each dwell the corner turn drops. The chain model
  // replays the table loads and the drop rule against these cycles. The flat
  // netlist has lost vec_valid, so the gate-level run records none of them
  // and the model falls back to the tables of the whole run.
`ifndef GATE_NETLIST
  always @(posedge dut.proc_clk) if (!dut.proc_rst && cycle >= 0) begin
    if (dut.unit_wr[ctrl_pkg::UNIT_CLUTTER])
      $fdisplay(record, "cfg %0d %0d %0d", cycle, dut.unit_addr[ctrl_pkg::UNIT_CLUTTER],
                dut.unit_wdata[ctrl_pkg::UNIT_CLUTTER]);
    if (dut.vec_valid && dut.vec_ready && dut.vec_index == 7'd0)
      $fdisplay(record, "gate %0d %0d %0d", cycle, dut.vec_radial.radial, dut.vec_gate);
    if (dut.flt_valid && !dut.flt_drop && dut.flt_index == 7'd127)
      $fdisplay(record, "beat %0d %0d %0d", cycle, dut.flt_radial.radial, dut.flt_gate);
    if (dut.flt_valid && dut.flt_drop)
      $fdisplay(record, "drop %0d %0d %0d", cycle, dut.flt_radial.radial, dut.flt_radial.reason);
    if (dut.radial_drop)
      $fdisplay(record, "dwell_drop %0d %0d %0d", cycle, dut.radial_info.radial, dut.radial_info.reason);
    if (dut.mom_valid)
      $fdisplay(record, "framer_gate %0d %0d %0d", cycle, dut.mom_radial.radial, dut.mom_gate);
  end

  // Table closes. Every edge of tables_loading goes to the record, at the
  // first cycle that shows the new level. An unarmed close must lower it in
  // the cycle after its write, and an armed one after the read-back sweep,
  // which starts at most about 10,500 cycles after the write and ends 156,296
  // to 156,400 cycles after it starts. The check's state is followed from
  // the writes by the rules of the register table.
  localparam int SWEEP_WAIT_MAX = 10_500, SWEEP_CYCLES_MIN = 156_296, SWEEP_CYCLES_MAX = 156_400;

  bit     loading_seen = 1'b0, check_armed = 1'b0, close_armed = 1'b0;
  longint close_cycle = -1;

  function automatic bit check_running();
    return close_armed && close_cycle >= 0 && cycle - close_cycle <= SWEEP_WAIT_MAX + SWEEP_CYCLES_MAX + 1;
  endfunction

  always @(posedge dut.proc_rst) close_cycle = -1;

  always @(posedge dut.proc_clk) if (!dut.proc_rst && cycle >= 0) begin
    automatic logic [7:0]  offset = dut.unit_addr[ctrl_pkg::UNIT_CLUTTER];
    automatic logic [31:0] data = dut.unit_wdata[ctrl_pkg::UNIT_CLUTTER];
    if (dut.tables_loading != loading_seen) begin
      $fdisplay(record, "loading %0d %0d", cycle, dut.tables_loading);
      loading_seen = dut.tables_loading;
      if (!loading_seen) begin
        automatic longint delay = cycle - close_cycle;
        if (close_cycle < 0)
          fail($sformatf("tables_loading fell at cycle %0d with no close written", cycle));
        else if (close_armed && (delay < SWEEP_CYCLES_MIN + 1 || delay > SWEEP_WAIT_MAX + SWEEP_CYCLES_MAX + 1))
          fail($sformatf("armed close taken %0d cycles after its write", delay));
        else if (!close_armed && delay != 1)
          fail($sformatf("unarmed close taken %0d cycles after its write", delay));
        else
          $display("%t %s close taken %0d cycles after its write", $realtime, close_armed ? "armed" : "unarmed",
                   delay);
        check_armed = 1'b0;
        close_cycle = -1;
      end
    end

    // A table or TABLE_CRC write stops a running check, and a close while
    // it runs is ignored.
    if (dut.unit_wr[ctrl_pkg::UNIT_CLUTTER]) begin
      automatic bit table_write = (offset == 8'h10 && !data[31]) || offset == 8'h30 || offset == 8'h34
                                  || offset == 8'h40;
      if (offset == 8'h38 && data[0]) begin
        check_armed = 1'b0;
        close_cycle = -1;
      end else if (check_running() && table_write) begin
        close_cycle = -1;
      end
      if (offset == 8'h40 && dut.tables_loading) check_armed = 1'b1;
      if (offset == 8'h38 && !data[0] && dut.tables_loading && !check_running()) begin
        close_cycle = cycle;
        close_armed = check_armed;
      end
    end
  end
`endif

  // Once a case holds the moments queue in reset, every stretch of
  // mom_fifo_ready low goes to the record, so that the chain model can tell
  // which gates found both framer halves still waiting.
  bit     watch_queue = 1'b0;
  longint hold_first = -1;

  always @(posedge dut.proc_clk) if (!dut.proc_rst && cycle >= 0 && watch_queue) begin
    if (!dut.mom_fifo_ready && hold_first < 0) begin
      hold_first = cycle;
    end else if (dut.mom_fifo_ready && hold_first >= 0) begin
      $fdisplay(record, "hold %0d %0d", hold_first, cycle - 1);
      hold_first = -1;
    end
  end

  // Every pulse of a dwell carries the setting of its pulse 0, T1 follows an
  // even index and T2 an odd one, and the next trigger of the dwell comes
  // exactly one interval later.
  pulse_info_t previous_pulse;
  longint      previous_cycle = -1;
  int          setting_errors = 0;

  function automatic int second_interval(input pulse_info_t info);
    case (info.ratio)
      RATIO_2_3: return 3 * int'(info.t1) / 2;
      RATIO_3_4: return 4 * int'(info.t1) / 3;
      default:   return int'(info.t1);
    endcase
  endfunction

  task automatic check_setting(input pulse_info_t info);
    automatic int expected_interval = info.index[0] ? second_interval(info) : int'(info.t1);
    if (info.interval != expected_interval) begin
      setting_errors++;
      if (setting_errors <= 5)
        fail($sformatf("pulse %0d index %0d class %0d T1 %0d: interval %0d, expected %0d", info.pulse, info.index,
                       info.ratio, info.t1, info.interval, expected_interval));
    end
    if (previous_cycle >= 0 && cycle > previous_cycle && info.index != 0 && info.index == previous_pulse.index + 1
        && info.radial == previous_pulse.radial) begin
      if (info.ratio != previous_pulse.ratio || info.t1 != previous_pulse.t1
          || cycle - previous_cycle != longint'(previous_pulse.interval) * GRID_CYCLES) begin
        setting_errors++;
        if (setting_errors <= 5)
          fail($sformatf("radial %0d index %0d: class %0d T1 %0d %0d cycles after a pulse of class %0d T1 %0d interval %0d",
                         info.radial, info.index, info.ratio, info.t1, cycle - previous_cycle, previous_pulse.ratio,
                         previous_pulse.t1, previous_pulse.interval));
      end
    end
    previous_pulse = info;
    previous_cycle = cycle;
  endtask

  // Ties the ADC samples seen at each crossing output to the samples the
  // drivers launched: the first 48 valid samples fix the offset, and every
  // later sample must follow it.
  localparam int COLLECT = 48;

  longint      collect_cycle [3][COLLECT];
  logic [13:0] collect_sample [3][COLLECT];
  longint      collect_launch [3][COLLECT];
  int          collected [3] = '{default: 0};

  task automatic check_sample(input int channel);
    if (!probe_valid(channel)) return;
    if (!offset_found[channel]) begin
      collect_cycle[channel][collected[channel]] = cycle;
      collect_sample[channel][collected[channel]] = probe_sample(channel);
      collect_launch[channel][collected[channel]] = launches[channel];
      collected[channel]++;
      if (collected[channel] == COLLECT) find_offset(channel);
    end else if (!disturbed && probe_sample(channel) != code(channel, cycle + offset[channel])) begin
      capture_errors++;
      if (capture_errors <= 5)
        fail($sformatf("channel %0d cycle %0d: crossing gives %h, ADC sent %h", channel, cycle,
                       probe_sample(channel), code(channel, cycle + offset[channel])));
    end
  endtask

  task automatic find_offset(input int channel);
    longint base = collect_launch[channel][0] - collect_cycle[channel][0];
    for (longint candidate = base - 40; candidate <= base + 2; candidate++) begin
      automatic bit match = 1'b1;
      for (int n = 0; n < COLLECT; n++)
        if (collect_sample[channel][n] != code(channel, collect_cycle[channel][n] + candidate)) match = 1'b0;
      if (match) begin
        offset[channel] = candidate;
        offset_found[channel] = 1'b1;
        first_valid[channel] = collect_cycle[channel][0];
        latency[channel] = collect_launch[channel][0] - (collect_cycle[channel][0] + candidate);
        $fdisplay(record, "offset %0d %0d %0d", channel, first_valid[channel], candidate);
        $display("%t epoch %0d channel %0d: crossing latency %0d samples", $realtime, epochs, channel, latency[channel]);
        if (first_latency[channel] < 0) first_latency[channel] = latency[channel];
        else if (first_latency[channel] != latency[channel])
          fail($sformatf("channel %0d latency %0d after a restart, %0d frames_before", channel, latency[channel],
                         first_latency[channel]));
        break;
      end
    end
    if (!offset_found[channel]) begin
      fail($sformatf("channel %0d: crossing output matches no launched sample", channel));
      offset_found[channel] = 1'b1;
      offset[channel] = base;
    end
    collected[channel] = 0;
  endtask

  // bring-up through the register link
  task automatic wait_run(input realtime limit);
    logic [31:0] value = 0;
    automatic realtime deadline = $realtime + limit;
    while ($realtime < deadline) begin
      host.read_register(16'h0014, value);
      if (value[2:0] == 3'd4) return;
      #(50000);
    end
    fail($sformatf("supervisor not in run after %0t (SUPERVISION %h)", limit, value));
  endtask

  task automatic bring_up();
    logic [31:0] value;
    host.arp(0);
    $display("%t ARP answered", $realtime);
    host.open_session(0, 32'h1234_0001);
    host.read_register(16'h0000, value);
    if (value != 32'h52535030) fail($sformatf("IDENTITY reads %h", value));
    wait_run(20_000_000.0);
    acknowledge_status();
  endtask

  task automatic configure();
    foreach (config_address[n]) host.write_register(16'(config_address[n]), config_data[n]);
  endtask

  task automatic enable_timer(input bit enable);
    if (enable) timer_enabled = 1'b1;
    host.write_register(16'h1000, {31'd0, enable});
  endtask

  // The encoder gives its first reading about 70 us after it is enabled,
  // and a dwell started before that takes azimuth 0 for its first pulse.
  task automatic run_dwells(input int count);
    automatic realtime deadline;
    #(200_000);
    enable_timer(1'b1);
    deadline = $realtime + 1.0e9;
    wait (last_radial >= count - 1 || $realtime > deadline);
    enable_timer(1'b0);
  endtask

  // Lets the dwell in progress end and waits for its last moments frame, so
  // that no radial is left open when the run stops.
  task automatic finish_dwell();
    automatic realtime deadline = $realtime + 30_000_000.0;
    automatic int      epoch = epochs;
    automatic int      radial;
    enable_timer(1'b0);
    wait (last_index == 127 || $realtime > deadline);
    radial = last_radial;
    while ($realtime < deadline) begin
      automatic bit done = 1'b0;
      foreach (host.moments_radial[n])
        if (host.moments_radial[n] == radial && host.moments_last[n] && epoch_at(host.moments_time[n]) == epoch)
          done = 1'b1;
      if (done) break;
      #(20000);
    end
    #(300000);
  endtask

  // Waits until the last moments frame of every radial below count has
  // arrived, then a little longer for trailing frames.
  task automatic wait_radials(input int count, input realtime limit);
    automatic realtime deadline = $realtime + limit;
    while ($realtime < deadline) begin
      automatic int done = 0;
      for (int radial = 0; radial < count; radial++)
        foreach (host.moments_radial[n])
          if (host.moments_radial[n] == radial && host.moments_last[n]) begin
            done++;
            break;
          end
      if (done == count) break;
      #(20000);
    end
    #(300000);
  endtask

  // A reset of eth_tx may drop time-series frames, so that case leaves out
  // TS_DROPPED.
  bit framer_losses = 1'b0;

  task automatic check_counters(input bit series_drops_allowed = 1'b0);
    logic [31:0] value;
    host.read_register(16'h160C, value);
    if (value != 0 && !series_drops_allowed) fail($sformatf("TS_DROPPED %0d", value));
    host.read_register(16'h1618, value);
    if (framer_losses) begin
      if (value == 0) fail("MOM_LOST 0 after the moments queue was held");
      else $display("MOM_LOST %0d after the moments queue was held", value);
    end else if (value != 0) begin
      fail($sformatf("MOM_LOST %0d", value));
    end
    host.read_register(16'h1528, value);
    if (value != 0) fail($sformatf("moments OVERRUNS %0d", value));
    host.read_register(16'h1224, value);
    if (value != 0) fail($sformatf("derotator LATE_COUNT %0d", value));
  endtask

  // compare with the chain model
  realtime release_time [$];
  bit      radial_cut [string];

  // A fall at time 0 is the power-up state settling, not a release.
  always @(negedge dut.proc_rst) if ($realtime > 0) release_time.push_back($realtime);

  // Frames are put in the epoch during which they arrived. Radial and pulse
  // numbers start again at 0 after every proc_rst, and the frames of an
  // epoch leave the MAC long frames_before the restart that follows it ends.
  function automatic int epoch_at(input realtime moment);
    int number = 0;
    foreach (release_time[n]) if (release_time[n] < moment) number = n + 1;
    return number;
  endfunction

  task automatic mark_alarmed();
    foreach (host.alarm_radial[n])
      radial_cut[$sformatf("%0d.%0d", epoch_at(host.alarm_time[n]), host.alarm_radial[n])] = 1'b1;
  endtask

  task automatic compare_frames();
    int    file, status, epoch, radial, index, count, pulse, optional;
    string kind, text, key;
    int    expected_moments = 0, expected_ts = 0, matched_moments = 0, matched_ts = 0;
    string moments_seen [string];
    bit    moments_used [string];
    int    frames_of [string];
    string ts_seen [string];
    bit    ts_used [string];
    string invalid_seen [string];
    bit    invalid_used [string];
    int    reason, expected_invalid = 0, matched_invalid = 0;

    if (cycle >= 0) $fdisplay(record, "end %0d 0", cycle);
    $fclose(record);
    status = $system($sformatf("python3 -m model.chain --stimulus %s --record %s --out %s",
                               stim_folder, record_path, expected_path));
    if (status != 0) begin
      fail("model/chain.py did not run");
      return;
    end
    mark_alarmed();

    // restart number: payload byte 5 of moments, 12 of time series, one
    // less than the epoch (frame bytes 47 and 54)
    foreach (host.moments_text[n])
      if (host.moments_text[n].substr(94, 95).atohex() != (epoch_at(host.moments_time[n]) - 1) % 256)
        fail($sformatf("moments frame of radial %0d carries restart number %s in epoch %0d",
                       host.moments_radial[n], host.moments_text[n].substr(94, 95), epoch_at(host.moments_time[n])));
    foreach (host.ts_text[n])
      if (host.ts_text[n].substr(108, 109).atohex() != (epoch_at(host.ts_time[n]) - 1) % 256)
        fail($sformatf("time-series frame of radial %0d carries restart number %s in epoch %0d",
                       host.ts_radial[n], host.ts_text[n].substr(108, 109), epoch_at(host.ts_time[n])));

    foreach (host.moments_text[n]) begin
      automatic string radial_key;
      radial_key = $sformatf("%0d.%0d", epoch_at(host.moments_time[n]), host.moments_radial[n]);
      if (host.moments_invalid[n]) begin
        if (invalid_seen.exists(radial_key)) fail($sformatf("second invalid-radial message for radial %s", radial_key));
        invalid_seen[radial_key] = host.moments_text[n];
        continue;
      end
      if (!frames_of.exists(radial_key)) frames_of[radial_key] = 0;
      moments_seen[$sformatf("%s.%0d", radial_key, frames_of[radial_key])] = host.moments_text[n];
      frames_of[radial_key]++;
    end
    foreach (host.ts_text[n])
      ts_seen[$sformatf("%0d.%0d.%0d.%0d", epoch_at(host.ts_time[n]), host.ts_radial[n], host.ts_pulse[n],
                        host.ts_index[n])] = host.ts_text[n];

    file = $fopen(expected_path, "r");
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "M") begin
        void'($fscanf(file, "%d %d %d %d %s", epoch, radial, index, count, text));
        key = $sformatf("%0d.%0d.%0d", epoch, radial, index);
        expected_moments++;
        if (!moments_seen.exists(key)) begin
          if (!radial_cut.exists($sformatf("%0d.%0d", epoch, radial)))
            fail($sformatf("moments frame %0d of radial %0d (epoch %0d) missing", index, radial, epoch));
        end else if (moments_seen[key] != text) begin
          fail($sformatf("moments frame %0d of radial %0d (epoch %0d) differs from the model", index, radial, epoch));
          if (failures < 4) $display("  seen     %s\n  expected %s", moments_seen[key], text);
        end else begin
          matched_moments++;
        end
        moments_used[key] = 1'b1;
      end else if (kind == "I") begin
        void'($fscanf(file, "%d %d %d %s", epoch, radial, reason, text));
        key = $sformatf("%0d.%0d", epoch, radial);
        expected_invalid++;
        if (!invalid_seen.exists(key)) begin
          if (!radial_cut.exists(key))
            fail($sformatf("invalid-radial message of radial %s (reason %0d) missing", key, reason));
        end else if (invalid_seen[key] != text) begin
          fail($sformatf("invalid-radial message of radial %s differs from the model (reason %0d)", key, reason));
          if (failures < 4) $display("  seen     %s\n  expected %s", invalid_seen[key], text);
        end else begin
          matched_invalid++;
        end
        invalid_used[key] = 1'b1;
      end else begin
        void'($fscanf(file, "%d %d %d %d %d %s", epoch, radial, pulse, index, optional, text));
        key = $sformatf("%0d.%0d.%0d.%0d", epoch, radial, pulse, index);
        expected_ts++;
        if (!ts_seen.exists(key)) begin
          if (!optional && ts_missing_allowed > 0) begin
            ts_missing_allowed--;
            $display("time-series frame %s lost, left to the case", key);
          end else if (!optional) begin
            fail($sformatf("time-series frame %s (epoch.radial.pulse.index) missing", key));
          end
        end else if (ts_seen[key] != text) begin
          fail($sformatf("time-series frame %s (epoch.radial.pulse.index) differs from the model", key));
          if (failures < 4) $display("  seen     %s\n  expected %s", ts_seen[key], text);
        end else begin
          matched_ts++;
        end
        ts_used[key] = 1'b1;
      end
    end
    $fclose(file);

    foreach (moments_seen[name]) if (!moments_used.exists(name)) fail($sformatf("extra moments frame %s", name));
    foreach (ts_seen[name]) if (!ts_used.exists(name)) fail($sformatf("extra time-series frame %s", name));
    foreach (invalid_seen[name])
      if (!invalid_used.exists(name) && !radial_cut.exists(name))
        fail($sformatf("invalid-radial message of radial %s that the model does not expect (reason %s)", name,
                       invalid_seen[name].substr(120, 121)));
    $display("compare: %0d of %0d moments frames, %0d of %0d invalid-radial messages and %0d of %0d time-series frames match the chain model",
             matched_moments, expected_moments, matched_invalid, expected_invalid, matched_ts, expected_ts);
    if (expected_moments == 0 && !expect_no_moments) fail("the chain model expects no moments frames");
    if (expected_ts == 0) fail("the chain model expects no time-series frames");
  endtask

  // Every radial that was opened must have been completed or reported
  // invalid, in an alarm or by its invalid-radial message. A dwell that finds
  // no bank sends its message at its first pulse, so a clock fault later in
  // the dwell leaves it incomplete and already reported.
  task automatic check_radials();
    bit reported [string];
    mark_alarmed();
    foreach (host.moments_text[n])
      if (host.moments_invalid[n])
        reported[$sformatf("%0d.%0d", epoch_at(host.moments_time[n]), host.moments_radial[n])] = 1'b1;
    foreach (radial_started[name])
      if (!radial_complete.exists(name) && !radial_cut.exists(name) && !reported.exists(name))
        fail($sformatf("radial %s (epoch.radial) neither completed nor reported invalid", name));
  endtask

  bit expect_no_moments = 1'b0;
  int ts_missing_allowed = 0;

  // data clocks
  task automatic stop_data_clocks();
    disturbed = 1'b1;
    h_clock.stop();
    v_clock.stop();
    b_clock.stop();
  endtask

  task automatic start_data_clocks();
    h_clock.start();
    v_clock.start();
    b_clock.start();
  endtask

  // Waits for a new alarm frame with CLOCK_FAULT set and returns how long
  // it took to reach the host.
  task automatic wait_alarm(input realtime limit, output realtime delay, output logic [31:0] status_word);
    automatic int      seen = host.alarm_status.size();
    automatic realtime start = $realtime;
    automatic bit      found = 1'b0;
    status_word = 0;
    while (!found && $realtime - start < limit) begin
      #(100);
      while (!found && seen < host.alarm_status.size()) begin
        status_word = host.alarm_status[seen];
        found = status_word[0];
        seen++;
      end
    end
    delay = $realtime - start;
    if (!found) fail($sformatf("no alarm frame with CLOCK_FAULT within %.0f us", limit / 1000.0));
  endtask

  task automatic acknowledge_status();
    host.write_register(16'h000C, 32'hFFFF_FFFF);
  endtask

  // cases
  task automatic case_basic();
    bring_up();
    configure();
    run_dwells(dwells);
    // the last dwell fills, then drains at the per-gate budget at most
    wait_radials(dwells, 40_000_000.0 + (128.0 * prt * GRID_CYCLES + 20480.0 * gates) * 1000.0 / 96.0);
    check_counters();
    if (sram.read_write_turns == 0) fail("the bus never changed direction at the SRAM pins");
    // three dwells overlap a drain with the next fill
    if (dwells >= 3 && sram.back_to_back == 0) fail("no read, write, read sequence at the SRAM pins");
  endtask

  // CI case on short radials: a link request lost to a bad FCS and served on
  // its second copy, then a 97-cycle gap on adc_v_clk in the middle of the
  // second dwell, the restart it causes and a dwell after it. Every frame is
  // compared with the model, and the first dwell drains while the second
  // fills.
  task automatic case_ci();
    realtime     delay;
    logic [31:0] status_word;
    bit          found;
    int          restart_pulse;
    tb_top_host_pkg::reply_t answer;
    bring_up();
    configure();
    enable_timer(1'b1);
    wait (pulse_count >= 128 + 32);

    // an IDENTITY read sent with a bad FCS, then intact
    host.sequence_number[0]++;
    for (int copy = 0; copy < 2; copy++) begin
      host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0], 16'h0000, 32'h0, copy == 0);
      host.wait_reply(0, 8'h82, host.sequence_number[0], 100_000.0, answer, found);
      if (found != (copy == 1) || (found && answer.data != 32'h5253_5030))
        fail($sformatf("copy %0d of an IDENTITY read, the first with a bad FCS: reply found %0d", copy, found));
    end

    // The restart flushes the time-series queue, and a frame on the wire
    // at that moment is cut there.
    wait (pulse_count >= 128 + 64);
    host.bad_frames_allowed = 1;
    disturbed = 1'b1;
    v_clock.gap(97);
    wait_alarm(100_000.0, delay, status_word);
    if (!status_word[0] || !status_word[4])
      fail($sformatf("97-cycle gap: status %h without CLOCK_FAULT and SLIP_V", status_word));
    $display("%t 97-cycle gap on adc_v_clk: alarm after %.1f us, status %h", $realtime, delay / 1000.0, status_word);
    wait_run(10_000_000.0);
    acknowledge_status();

    // the dwell that the restart opens runs to its end
    restart_pulse = pulse_count;
    wait (pulse_count >= restart_pulse + 10);
    finish_dwell();
    check_radials();
    check_counters();
    if (sram.back_to_back == 0) fail("no read, write, read sequence at the SRAM pins");
  endtask

  // scripted cases, one step a line
  task automatic run_step(input string line);
    string       command;
    int          first, second, third, count;
    realtime     delay;
    logic [31:0] status_word, value;
    count = $sscanf(line, "%s %h %h %h", command, first, second, third);
    case (command)
      "write":   host.write_register(16'(first), second);
      "expect": begin
        host.read_register(16'(first), value);
        if ((value & third) != (second & third))
          fail($sformatf("%04h reads %h, expected %h under %h", first, value, second, third));
      end
      // poll ADDRESS VALUE MASK LIMIT_US, reads 10 us apart
      "poll": begin
        automatic realtime start = $realtime;
        automatic int      limit_us = 0;
        if ($sscanf(line, "%s %h %h %h %d", command, first, second, third, limit_us) != 5 || limit_us <= 0)
          fail({"poll step needs an address, a value, a mask and a limit in us: ", line});
        do begin
          host.read_register(16'(first), value);
          if ((value & third) != (second & third)) #(10_000);
        end while ((value & third) != (second & third) && $realtime - start < limit_us * 1000.0);
        if ((value & third) != (second & third))
          fail($sformatf("%04h still reads %h after %0d us, expected %h under %h", first, value, limit_us,
                         second, third));
        else
          $display("%t %04h reads %h after %.1f us", $realtime, first, value, ($realtime - start) / 1000.0);
      end
      "enable":  enable_timer(1'b1);
      "disable": enable_timer(1'b0);
      "pulses": begin
        automatic int start = pulse_count;
        void'($sscanf(line, "%s %d", command, first));
        wait (pulse_count >= start + first);
      end
      "index": begin
        automatic int start = pulse_count;
        void'($sscanf(line, "%s %d", command, first));
        wait (pulse_count > start && last_index == first);
      end
      "radial": begin
        void'($sscanf(line, "%s %d", command, first));
        wait (last_radial >= first);
      end
      "us": begin
        void'($sscanf(line, "%s %d", command, first));
        #(first * 1000.0);
      end
      "fault": begin
        host.bad_frames_allowed = 1;
        ts_missing_allowed += 16;
        stop_data_clocks();
        wait_alarm(100_000.0, delay, status_word);
        #(50_000 - delay);
        start_data_clocks();
        wait_run(10_000_000.0);
        acknowledge_status();
        $display("%t clock fault: alarm after %.1f us, status %h", $realtime, delay / 1000.0, status_word);
      end
      "reset": begin
        void'($sscanf(line, "%s %d", command, first));
        host.bad_frames_allowed = 1;
        ts_missing_allowed += 16;
        host.write_register(16'h0018, 32'h1 << first);
        #(20_000);
        wait_run(10_000_000.0);
        acknowledge_status();
        $display("%t %s test reset done", $realtime, reset_name(first));
      end
      // osc_25m stopped from the first word of a moments frame into the
      // queue, which holds eth_tx in reset for as long as PLL_ETH is unlocked
      "osc_stop": begin
        void'($sscanf(line, "%s %d", command, first));
        host.bad_frames_allowed += 2;
        framer_losses = 1'b1;
        watch_queue = 1'b1;
        wait (!dut.mom_fifo_valid);
        do @(posedge dut.proc_clk);
        while (!(dut.mom_fifo_valid && dut.mom_fifo_ready));
        oscillator_25.stop();
        $display("%t osc_25m stopped inside a moments frame write", $realtime);
        #(first * 1000.0);
        oscillator_25.start();
        wait (!dut.eth_tx_rst);
        #(100_000);
        $display("%t osc_25m running again, eth_tx out of reset", $realtime);
      end
      // host frames padded to this length without FCS from here on
      "pad": begin
        void'($sscanf(line, "%s %d", command, first));
        host.pad_to = first;
      end
      "encoder": encoder.angle = longint'(first) << 16;
      "no_bypass": check_no_bypass();
      "hold_start": held_from = $realtime;
      "hold_end":   held_to = $realtime;
      "finish":  finish_dwell();
      default:   fail({"unknown step ", line});
    endcase
  endtask

  task automatic case_script();
    bring_up();
    configure();
    foreach (script[n]) run_step(script[n]);
    mark_restart_alarms();
    check_radials();
    check_counters(1'b1);
    check_censor();
    check_staggered_orders();
  endtask

  // With the map as configuration leaves it, every gate of every valid
  // moments frame so far must have been filtered.
  task automatic check_no_bypass();
    automatic int gates_seen = 0, bypassed = 0;
    foreach (host.moments_flags[n]) begin
      if (host.moments_invalid[n]) continue;
      foreach (host.moments_flags[n][g]) begin
        automatic logic [15:0] flags = host.moments_flags[n][g];
        automatic int order = {flags[14], flags[13:9]};
        gates_seen++;
        if (flags[8]) begin
          bypassed++;
          fail($sformatf("radial %0d gate %0d bypassed (flags %h, order code %0d) with the map all zero",
                         host.moments_radial[n], host.moments_index[n] * 64 + g, flags, order));
        end
      end
    end
    if (gates_seen == 0) fail("no_bypass: no valid moments frame to check");
    else $display("%t no_bypass: %0d of %0d gates bypassed", $realtime, bypassed, gates_seen);
  endtask

  // Every moments frame of a staggered dwell must carry the velocity censor
  // flag (bits 7 and 1) on each gate the scenario lists.
  task automatic check_censor();
    foreach (censor_gates[k]) begin
      automatic int seen = 0;
      foreach (host.moments_flags[n]) begin
        automatic int first_gate = host.moments_index[n] * 64;
        automatic int g = censor_gates[k] - first_gate;
        if (host.moments_invalid[n] || host.moments_text[n].substr(90, 91).atohex() % 8 / 2 == 0) continue;
        if (g < 0 || g >= host.moments_flags[n].size()) continue;
        seen++;
        if (!host.moments_flags[n][g][7] || !host.moments_flags[n][g][1])
          fail($sformatf("radial %0d gate %0d: flags %h without the velocity censor", host.moments_radial[n],
                         censor_gates[k], host.moments_flags[n][g]));
      end
      if (seen == 0) fail($sformatf("no staggered moments frame holds gate %0d", censor_gates[k]));
      else $display("gate %0d censored in %0d staggered frames", censor_gates[k], seen);
    end
  endtask

  // No staggered dwell may go out valid between the hold_start and hold_end
  // steps, while a refused load stays open. Some valid staggered frame must
  // hold a gate filtered at staggered_order_min or above, which the uniform
  // thresholds never give, because their entries above 28 are out of reach.
  task automatic check_staggered_orders();
    automatic int frames = 0, top = -1;
    if (staggered_order_min == 0) return;
    if (held_to <= held_from) fail("no hold_start and hold_end steps in order");
    foreach (host.moments_flags[n]) begin
      if (host.moments_invalid[n] || host.moments_text[n].substr(90, 91).atohex() % 8 / 2 == 0) continue;
      frames++;
      if (host.moments_time[n] > held_from && host.moments_time[n] < held_to)
        fail($sformatf("staggered radial %0d frame %0d went out valid while the load was open",
                       host.moments_radial[n], host.moments_index[n]));
      foreach (host.moments_flags[n][g]) begin
        automatic int order = {host.moments_flags[n][g][14], host.moments_flags[n][g][13:9]};
        if (!host.moments_flags[n][g][8] && order > top) top = order;
      end
    end
    $display("%0d valid staggered moments frames, highest order %0d", frames, top);
    if (frames == 0) fail("no valid staggered moments frame");
    else if (top < staggered_order_min) fail($sformatf("no staggered gate filtered at order %0d or above", staggered_order_min));
  endtask

  // A data-clock gap of 97, 98 and 99 cycles on adc_v_clk, each in the middle
  // of a dwell, must slip the V crossing and restart with the same latency.
  task automatic case_slip();
    realtime     delay;
    logic [31:0] status_word;
    bring_up();
    configure();
    enable_timer(1'b1);
    for (int gap = 97; gap <= 99; gap++) begin
      automatic int start_pulses = pulse_count;
      wait (pulse_count >= start_pulses + 64);
      disturbed = 1'b1;
      v_clock.gap(gap);
      wait_alarm(100_000.0, delay, status_word);
      if (!status_word[0] || !status_word[4])
        fail($sformatf("%0d-cycle gap: status %h without CLOCK_FAULT and SLIP_V", gap, status_word));
      $display("%t %0d-cycle gap on adc_v_clk: alarm after %.1f us, status %h", $realtime, gap, delay / 1000.0, status_word);
      wait_run(10_000_000.0);
      acknowledge_status();
    end
    finish_dwell();
    check_radials();
  endtask

  int stop_after = 40;

  // All three data clocks stopped for 50 us, then adc_b_clk alone.
  task automatic case_stop();
    realtime     delay;
    logic [31:0] status_word;
    bring_up();
    configure();
    enable_timer(1'b1);
    wait (pulse_count >= stop_after);
    stop_data_clocks();
    wait_alarm(100_000.0, delay, status_word);
    $display("%t all data clocks stopped: alarm after %.1f us, status %h", $realtime, delay / 1000.0, status_word);
    if (!status_word[0] || !(status_word[1] || status_word[2]))
      fail($sformatf("status %h without CLOCK_FAULT and PRESENCE_LOST or LOCK_LOST", status_word));
    #(50_000 - delay);
    start_data_clocks();
    wait_run(10_000_000.0);
    acknowledge_status();
    begin
      automatic int resumed = pulse_count;
      wait (pulse_count >= resumed + 40);
    end
    disturbed = 1'b1;
    b_clock.stop();
    wait_alarm(100_000.0, delay, status_word);
    $display("%t adc_b_clk stopped: alarm after %.1f us, status %h", $realtime, delay / 1000.0, status_word);
    #(50_000 - delay);
    b_clock.start();
    wait_run(10_000_000.0);
    begin
      automatic int resumed = pulse_count;
      wait (pulse_count >= resumed + 10);
    end
    finish_dwell();
    check_radials();
  endtask

  // The dwell that sweeps from row 99 into row 100 must be filtered at a gate
  // that only row 99 marks clean, and bypassed at a gate both rows mark clean.
  task automatic case_span();
    int spanning = 0;
    case_basic();
    foreach (host.moments_radial[n]) begin
      automatic int row_first = (host.moments_azimuth_first[n] * 360) >> 16;
      automatic int row_last  = (host.moments_azimuth_last[n] * 360) >> 16;
      automatic int first_gate = host.moments_index[n] * 64;
      for (int g = 0; g < host.moments_flags[n].size(); g++) begin
        automatic int gate = first_gate + g;
        automatic bit bypass = host.moments_flags[n][g][8];
        automatic bit expect_bypass;
        if (gate != 20 && gate != 21) continue;
        expect_bypass = gate == 21 || (row_first == 99 && row_last == 99);
        if (row_first != row_last) spanning++;
        if (bypass != expect_bypass)
          fail($sformatf("radial %0d rows %0d to %0d gate %0d: bypass %0d", host.moments_radial[n], row_first,
                         row_last, gate, bypass));
      end
    end
    if (spanning == 0) fail("no dwell swept two rows");
  endtask

  // Bins on both sides of a word seam of one map row, with marked bins in
  // the rows above and below that must not leak into it
  task automatic case_seams();
    case_basic();
    foreach (host.moments_radial[n]) begin
      automatic int row_first = (host.moments_azimuth_first[n] * 360) >> 16;
      automatic int row_last  = (host.moments_azimuth_last[n] * 360) >> 16;
      for (int g = 0; g < host.moments_flags[n].size(); g++) begin
        automatic int gate = host.moments_index[n] * 64 + g;
        automatic bit bypass = host.moments_flags[n][g][8];
        automatic bit expect_bypass = row_first == 99 && row_last == 99
                                      && (gate == 35 || gate == 36 || gate == 39);
        if (bypass != expect_bypass)
          fail($sformatf("row %0d gate %0d: bypass %0d", row_first, gate, bypass));
      end
    end
  endtask

  // PAUSE 0xFFFF from the host, then a reference loss: the alarm must still
  // reach the RGMII pins within 100 us.
  task automatic case_pause();
    realtime     delay;
    logic [31:0] status_word;
    bring_up();
    configure();
    enable_timer(1'b1);
    wait (pulse_count >= 20);
    host.send_pause(16'hFFFF);
    #(2000);
    stop_data_clocks();
    wait_alarm(100_000.0, delay, status_word);
    $display("%t PAUSE 0xFFFF then clock stop: alarm on the pins after %.1f us", $realtime, delay / 1000.0);
    if (delay > 100_000.0) fail($sformatf("alarm after %.1f us", delay / 1000.0));
    #(50_000);
    start_data_clocks();
    wait_run(10_000_000.0);
    finish_dwell();
    check_radials();
  endtask

  // eth_tx reset for 10 cycles inside a moments frame, then a clock fault
  // 200 us after the last vector of a radial left the corner turn.
  task automatic case_cut();
    realtime     delay;
    logic [31:0] status_word;
    bring_up();
    configure();
    enable_timer(1'b1);

    wait (host.moments_text.size() > 0);
    @(posedge dut.ethernet.queue_ready[2]);
    repeat (40) @(posedge dut.eth_tx_clk);
    host.bad_frames_allowed = 1;
    ts_missing_allowed = 8;
    force dut.test_eth_tx_rst = 1'b1;
    repeat (10) @(posedge dut.eth_tx_clk);
    release dut.test_eth_tx_rst;
    $display("%t eth_tx reset inside a moments frame", $realtime);

    wait (last_radial >= 2);
    do @(posedge dut.proc_clk);
    while (!(dut.vec_valid && dut.vec_ready && dut.vec_last_gate && dut.vec_index == 7'd127));
    #(200_000);
    stop_data_clocks();
    wait_alarm(100_000.0, delay, status_word);
    #(50_000);
    start_data_clocks();
    wait_run(10_000_000.0);
    finish_dwell();
    check_radials();
  endtask

  // Lane settings read back and set again, on every lane of every channel.
  // Lanes that pass the power-up check at tap 0 are never searched, so each
  // must read tap 0 with normal pairing, as cfg_rst leaves it, and the check
  // must stay clean after the lane is set to what it read.
  task automatic case_lanes();
    logic [31:0] value, result, setting;
    string       pairing;
    bring_up();
    frames_checked = 1'b0;
    read_value(16'h0318, value);
    check((value & 32'h077F_7F7F) == 0,
          $sformatf("LANE_SUMMARY %h after power-up, expected no lane error and no search", value));

    // the checkerboard replaces the driven samples from here on
    disturbed = 1'b1;
    for (int channel = 0; channel < 3; channel++) begin
      automatic string name = channel == 0 ? "H" : channel == 1 ? "V" : "B";
      adc_spi(1'b0, channel, 13'h00D, 8'h02, value);
      adc_align(channel, {3'd2, 11'd0}, 100_000.0, result);
      check(result[15:0] == 0, $sformatf("ADC %s check at power-up: lanes %b in error", name, result[6:0]));

      for (int lane = 0; lane < 7; lane++) begin
        adc_align(channel, {3'd3, 3'(lane), 8'd0}, 100_000.0, setting);
        pairing = setting[7] ? "half-cycle" : "normal";
        check(setting[15:0] == 0,
              $sformatf("ADC %s lane %0d reads tap %0d with %s pairing, expected tap 0 with normal pairing",
                        name, lane, setting[6:0], pairing));
        adc_align(channel, {3'd4, 3'(lane), setting[7:0]}, 100_000.0, result);
        check(result[15:0] == 0, $sformatf("ADC %s set lane %0d: result %h", name, lane, result));
        adc_align(channel, {3'd2, 11'd0}, 100_000.0, result);
        check(result[15:0] == 0,
              $sformatf("ADC %s check after lane %0d was set to its own reading (tap %0d): lanes %b in error",
                        name, lane, setting[6:0], result[6:0]));
      end
      adc_spi(1'b0, channel, 13'h00D, 8'h00, value);
    end
    $display("%t lanes: %0d checks", $realtime, register_checks);
  endtask

  // Domain resets through TEST_RESET. A written bit starts one pulse of
  // TEST_PULSE_CYCLES ctrl_clk cycles, and the case holds what each reset
  // loses to the reset tables of the specification. By TEST_RESET bit:
  //   0 proc    the radials in flight, each in one alarm entry with reason 4,
  //             every frame in the moments and time-series queues, the
  //             pulses still in the chain, and one frame cut on the wire
  //   1-3 ADC   no frame; the samples while adc_x_valid is low reach the
  //             downconverter as zero, and the chain model is told where
  //   4 eth_tx  the radials with a moments frame in the queue or on the wire,
  //             each in one alarm entry with reason 4, every queued frame,
  //             the time-series frames dropped while the queue is not ready,
  //             and one frame cut on the wire
  //   5 eth_rx  no frame; only the receive path, which is idle
  localparam int         TEST_PULSE_CYCLES = 64;
  localparam int         RESETS = 6;
  localparam bit [5:0]   LOSES_FRAMES = 6'b010001;

  // A time-series frame is made while its pulse's gates arrive, at most one
  // PRT, and then waits behind at most a full moments queue and a full
  // time-series queue (4,096 words of 32 bits at 8 ns a byte).
  localparam real QUEUE_WAIT = 4096.0 * 32.0;
  localparam real PROC_PERIOD = 10.4167;

  function automatic string reset_name(input int bit_number);
    case (bit_number)
      0:       return "proc";
      1:       return "ADC H";
      2:       return "ADC V";
      3:       return "ADC B";
      4:       return "eth_tx";
      default: return "eth_rx";
    endcase
  endfunction

  // the control-plane request and the domain reset of each bit
`ifdef GATE_NETLIST
  reset_probe probe (.ctrl_clk(dut.ctrl_clk), .request('0), .domain_reset('0));
`else
  reset_probe probe (
    .ctrl_clk(dut.ctrl_clk),
    .request({dut.ethernet.rx_reset.rst_in, dut.eth_tx_reset.rst_in, dut.adc_b_reset.rst_in,
              dut.adc_v_reset.rst_in, dut.adc_h_reset.rst_in, dut.proc_reset.rst_in}),
    .domain_reset({dut.ethernet.eth_rx_rst, dut.eth_tx_rst, dut.adc_b_rst, dut.adc_v_rst, dut.adc_h_rst,
                   dut.proc_rst})
  );
`endif

  // Runs of adc_x_valid low after the first valid sample of an epoch go to
  // the record, so that the chain model zeroes the same samples. The cycle
  // count follows the proc_clk probes above.
  longint gap_cycle = -1;
  longint gap_first [3] = '{default: -1};
  bit     gap_armed [3];
  int     gaps_seen [3] = '{default: 0};

  always @(posedge dut.proc_clk) begin
    if (dut.proc_rst) begin
      gap_cycle = -1;
    end else begin
      gap_cycle++;
      for (int channel = 0; channel < 3; channel++) begin
        if (gap_cycle == 0) gap_armed[channel] = 1'b0;
        if (probe_valid(channel)) begin
          if (gap_first[channel] >= 0) begin
            $fdisplay(record, "gap %0d %0d %0d", channel, gap_first[channel], gap_cycle - 1);
            gaps_seen[channel]++;
            gap_first[channel] = -1;
          end
          gap_armed[channel] = 1'b1;
        end else if (gap_armed[channel] && gap_first[channel] < 0) begin
          gap_first[channel] = gap_cycle;
        end
      end
    end
  end

  always @(posedge dut.proc_rst)
    for (int channel = 0; channel < 3; channel++)
      if (gap_first[channel] >= 0) begin
        $fdisplay(record, "gap %0d %0d %0d", channel, gap_first[channel], gap_cycle);
        gaps_seen[channel]++;
        gap_first[channel] = -1;
      end

  // trigger time of every pulse, by epoch.radial.pulse
  realtime pulse_time [string];

  always @(posedge dut.proc_clk)
    if (!dut.proc_rst && dut.pulse_start)
      pulse_time[$sformatf("%0d.%0d.%0d", epochs, dut.pulse_info.radial, dut.pulse_info.pulse)] = $realtime;

  // When the TEST_RESET write reaches the bus, and how long after its last
  // beat leaves the clutter filter a radial's moments frame starts into the
  // queue. The eth_tx reset is placed on a moments frame with these.
  realtime test_write_time = 0, last_beat_time = 0, moments_delay = 0;
  int      last_beats = 0;
  bit      moments_writing = 1'b0;

  always @(posedge dut.ctrl_clk)
    if (dut.rb_req && dut.rb_write && dut.rb_addr == 16'h0018) test_write_time = $realtime;

  always @(posedge dut.proc_clk) if (!dut.proc_rst) begin
    if (dut.flt_valid && dut.flt_last_gate && dut.flt_index == 7'd127) begin
      last_beat_time = $realtime;
      last_beats++;
    end
    if (dut.mom_fifo_valid && dut.mom_fifo_ready && !moments_writing) begin
      moments_writing = 1'b1;
      if (moments_delay == 0 && last_beat_time > 0) moments_delay = $realtime - last_beat_time;
    end
    if (dut.mom_fifo_commit) moments_writing = 1'b0;
  end

  // A moments frame is caught by the eth_tx reset if any of its words is in
  // the queue, held by the transmitter or on the wire. Sampled every
  // eth_tx_clk cycle and read at the reset.
  bit moments_pending = 1'b0, moments_caught = 1'b0;

`ifndef GATE_NETLIST
  always @(posedge dut.eth_tx_clk)
    moments_pending = dut.ethernet.moments_queue.wr_ptr != dut.ethernet.moments_queue.rd_ptr
                      || dut.ethernet.moments_queue.stage_valid || dut.ethernet.moments_queue.out_full
                      || dut.ethernet.transmitter.held_valid[2]
                      || (dut.ethernet.transmitter.queue == 2'd2 && int'(dut.ethernet.transmitter.state) >= 1
                          && int'(dut.ethernet.transmitter.state) <= 7);
`endif

  bit watch_eth_tx = 1'b0;
  always @(posedge dut.eth_tx_rst) if (watch_eth_tx) moments_caught = moments_pending;

  // First-cycle requests. When armed, the PHY model starts a frame at the
  // release of the receive reset: its first nibble is set up after the
  // falling RXC edge that follows the release and taken at the next rising
  // edge, the first of the released domain. The frame is an ARP request at
  // power-up and a read of OUR_MAC's high word after an Ethernet reset.
  bit          first_armed = 1'b0, first_sent = 1'b0, first_is_arp = 1'b0, counting_edges = 1'b0;
  int          first_edge = 0;
  logic [15:0] first_sequence;

  always @(negedge dut.ethernet.eth_rx_rst) if (first_armed) begin
    first_armed = 1'b0;
    first_edge = 0;
    counting_edges = 1'b1;
    if (first_is_arp) begin
      host.send_arp(0);
    end else begin
      host.sequence_number[0]++;
      first_sequence = host.sequence_number[0];
      host.send_link(0, 8'h02, 8'h00, host.session[0], first_sequence, 16'h0100, 32'h0, 1'b0);
    end
    first_sent = 1'b1;
  end

  always @(posedge dut.ethernet.eth_rx_clk) if (counting_edges) begin
    first_edge++;
    if (rgmii_rx_ctl === 1'b1) counting_edges = 1'b0;
  end

  task automatic check_first_edge(input string what);
    if (first_edge != 1)
      fail($sformatf("%s: first nibble taken at eth_rx_clk edge %0d after the release, not the first", what,
                     first_edge));
  endtask

  // Waits for the reply to the first-cycle read, and sends it again if the
  // board never answered it, so that the session stays in step.
  task automatic first_reply(input string what);
    bit found;
    wait (first_sent);
    first_sent = 1'b0;
    check_first_edge(what);
    host.wait_reply(0, 8'h82, first_sequence, 200_000.0, reply, found);
    if (found) begin
      $display("%t %s: request from the first eth_rx_clk cycle answered", $realtime, what);
    end else begin
      fail($sformatf("%s: the request that began in the first eth_rx_clk cycle was not answered", what));
      for (int attempt = 0; attempt < 4 && !found; attempt++) begin
        host.send_link(0, 8'h02, 8'h00, host.session[0], first_sequence, 16'h0100, 32'h0, 1'b0);
        host.wait_reply(0, 8'h82, first_sequence, 2_000_000.0, reply, found);
      end
    end
    if (!found) fail($sformatf("%s: no reply to the read of OUR_MAC", what));
    else if (reply.status != 0 || reply.data != 32'h0252)
      fail($sformatf("%s: OUR_MAC high word %h, status %0d", what, reply.data, reply.status));
  endtask

  // lane 0 tap of a channel, through the lane command crossing
  task automatic lane_tap(input int channel, output logic [31:0] tap);
    logic [31:0] value;
    automatic realtime deadline = $realtime + 200_000.0;
    host.write_register(16'h0308, {6'd0, 2'(channel), 10'd0, 3'd3, 11'd0});
    do host.read_register(16'h030C, value);
    while (value[31] && $realtime < deadline);
    if (value[31]) fail($sformatf("lane command on channel %0d still busy", channel));
    host.read_register(16'h0310, tap);
  endtask

  // per reset
  realtime reset_began [RESETS], reset_ended [RESETS];
  int      reset_order [$];

  function automatic bit released_since(input int bit_number, input int pulses);
    return probe.pulses[bit_number] > pulses && probe.released[bit_number] > probe.asserted[bit_number];
  endfunction

  // One reset alone: its write, the pulse at the control plane and at the
  // domain, TEST_RESET reading 0 again, and the status word.
  task automatic test_reset(input int bit_number, output bit released);
    automatic int      pulses = probe.pulses[bit_number];
    automatic realtime deadline, reply_time = 0;
    automatic int      cycles;
    logic [31:0] value;

    if (bit_number == 4) watch_eth_tx = 1'b1;
    host.write_register(16'h0018, 32'h1 << bit_number);
    foreach (frame_time[n]) if (frame_source_port[n] == 16'd5000) reply_time = frame_time[n];
    deadline = $realtime + 100_000.0;
    while (!released_since(bit_number, pulses) && $realtime < deadline) #(100);
    released = released_since(bit_number, pulses);
    watch_eth_tx = 1'b0;
    if (!released) begin
      fail($sformatf("%s reset: %0d pulses, still asserted 100 us after the write", reset_name(bit_number),
                     probe.pulses[bit_number] - pulses));
      return;
    end
    reset_began[bit_number] = probe.asserted[bit_number];
    reset_ended[bit_number] = probe.released[bit_number];
    cycles = probe.last_cycles[bit_number];
    reset_order.push_back(bit_number);
    if (probe.pulses[bit_number] != pulses + 1)
      fail($sformatf("%s reset: %0d pulses for one write", reset_name(bit_number), probe.pulses[bit_number] - pulses));
    if (cycles != TEST_PULSE_CYCLES)
      fail($sformatf("%s reset: request held %0d ctrl_clk cycles, expected %0d", reset_name(bit_number), cycles,
                     TEST_PULSE_CYCLES));
    $display("%t %s reset: request %0d ctrl_clk cycles, domain reset %.3f us", $realtime, reset_name(bit_number),
             cycles, (reset_ended[bit_number] - reset_began[bit_number]) / 1000.0);
    if (bit_number >= 4 && reset_began[bit_number] < reply_time)
      fail($sformatf("%s reset began %.3f us before the reply to its write reached the host", reset_name(bit_number),
                     (reply_time - reset_began[bit_number]) / 1000.0));
  endtask

  task automatic after_reset(input int bit_number);
    logic [31:0] value;
    host.bad_frames_allowed = 0;
    host.read_register(16'h0018, value);
    if (value[5:0] != 0) fail($sformatf("TEST_RESET reads %h after the %s pulse", value, reset_name(bit_number)));
    host.read_register(16'h000C, value);
    if (value[0]) fail($sformatf("CLOCK_FAULT set after the %s reset (status %h)", reset_name(bit_number), value));
    if (value[8] != (bit_number == 0))
      fail($sformatf("DOMAIN_RESET %0d after the %s reset", value[8], reset_name(bit_number)));
    host.read_register(16'h0014, value);
    if (value[2:0] != 3'd4) fail($sformatf("SUPERVISION %h after the %s reset", value, reset_name(bit_number)));
  endtask

  // Waits for alarm entries after a reset that loses radials, then
  // acknowledges them so that the repeats stop.
  task automatic collect_alarms(input int bit_number, input int entries_before);
    automatic realtime deadline = $realtime + 3_000_000.0;
    while (host.alarm_radial.size() <= entries_before && $realtime < deadline) #(1000);
    #(20_000);
    $display("%t %s reset: %0d alarm entries", $realtime, reset_name(bit_number),
             host.alarm_radial.size() - entries_before);
    acknowledge_status();
  endtask

  // epoch of an alarm entry from its restart number
  function automatic int restart_epoch(input int restart, input realtime moment);
    for (int epoch = epoch_at(moment); epoch >= 1; epoch--)
      if ((epoch - 1) % 256 == restart) return epoch;
    return -1;
  endfunction

  task automatic mark_restart_alarms();
    foreach (host.alarm_radial[n])
      radial_cut[$sformatf("%0d.%0d", restart_epoch(host.alarm_restart[n], host.alarm_time[n]),
                           host.alarm_radial[n])] = 1'b1;
  endtask

  // The reset whose window holds a moment: from its start to the start of
  // the next one.
  function automatic int reset_at(input realtime moment);
    int found = -1;
    foreach (reset_order[n]) if (reset_began[reset_order[n]] <= moment) found = reset_order[n];
    return found;
  endfunction

  // Every loss after the compare, held to the reset that may cause it.
  task automatic account_resets();
    int    file, epoch, radial, index, count, pulse, optional;
    string kind, text, key;
    bit    seen [string];
    bit    alarmed [string];
    int    alarm_count [RESETS] = '{default: 0};
    int    series_lost [RESETS] = '{default: 0};
    int    moments_lost [RESETS] = '{default: 0};
    int    ends [string];
    automatic realtime make = (prt * GRID_CYCLES + 200) * PROC_PERIOD;

    foreach (host.moments_text[n])
      if (host.moments_last[n] || host.moments_invalid[n]) begin
        key = $sformatf("%0d.%0d", epoch_at(host.moments_time[n]), host.moments_radial[n]);
        ends[key] = ends.exists(key) ? ends[key] + 1 : 1;
      end
    foreach (host.ts_text[n])
      seen[$sformatf("T%0d.%0d.%0d.%0d", epoch_at(host.ts_time[n]), host.ts_radial[n], host.ts_pulse[n],
                     host.ts_index[n])] = 1'b1;
    begin
      int frames_of [string];
      foreach (host.moments_text[n]) begin
        key = $sformatf("%0d.%0d", epoch_at(host.moments_time[n]), host.moments_radial[n]);
        if (host.moments_invalid[n]) continue;
        frames_of[key] = frames_of.exists(key) ? frames_of[key] + 1 : 1;
        seen[$sformatf("M%s.%0d", key, frames_of[key] - 1)] = 1'b1;
      end
    end

    // alarm entries, each once, in the reset window it arrived in
    foreach (host.alarm_radial[n]) begin
      automatic int    owner = reset_at(host.alarm_time[n]);
      automatic string name = $sformatf("%0d.%0d", restart_epoch(host.alarm_restart[n], host.alarm_time[n]),
                                        host.alarm_radial[n]);
      if (alarmed.exists(name)) continue;
      alarmed[name] = 1'b1;
      if (host.alarm_reason[n] != 4)
        fail($sformatf("alarm entry for radial %s with reason %0d", name, host.alarm_reason[n]));
      if (owner < 0 || !LOSES_FRAMES[owner])
        fail($sformatf("alarm entry for radial %s after the %s reset, which loses no radial", name,
                       owner < 0 ? "first" : reset_name(owner)));
      else alarm_count[owner]++;
    end

    file = $fopen(expected_path, "r");
    if (file == 0) begin
      fail("no expected frames to account for");
      return;
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "M") begin
        void'($fscanf(file, "%d %d %d %d %s", epoch, radial, index, count, text));
        if (seen.exists($sformatf("M%0d.%0d.%0d", epoch, radial, index))) continue;
        key = $sformatf("%0d.%0d", epoch, radial);
        if (!alarmed.exists(key)) fail($sformatf("moments frame %0d of radial %s lost without an alarm entry", index, key));
        else begin
          automatic int owner = -1;
          foreach (host.alarm_radial[n])
            if ($sformatf("%0d.%0d", restart_epoch(host.alarm_restart[n], host.alarm_time[n]), host.alarm_radial[n]) == key)
              begin owner = reset_at(host.alarm_time[n]); break; end
          if (owner >= 0) moments_lost[owner]++;
        end
      end else begin
        void'($fscanf(file, "%d %d %d %d %d %s", epoch, radial, pulse, index, optional, text));
        key = $sformatf("%0d.%0d.%0d", epoch, radial, pulse);
        if (seen.exists($sformatf("T%s.%0d", key, index))) continue;
        if (!pulse_time.exists(key)) begin
          fail($sformatf("time-series frame %s.%0d lost, pulse time unknown", key, index));
        end else begin
          automatic int owner = -1;
          foreach (reset_order[n])
            if (LOSES_FRAMES[reset_order[n]] && pulse_time[key] <= reset_began[reset_order[n]]
                && pulse_time[key] >= reset_began[reset_order[n]] - make - QUEUE_WAIT)
              owner = reset_order[n];
          if (owner >= 0) series_lost[owner]++;
          else if (!optional) fail($sformatf("time-series frame %s.%0d lost outside every reset's allowance", key, index));
        end
      end
    end
    $fclose(file);

    // every radial opened ends once: last frame, invalid-radial message or alarm entry
    foreach (radial_started[name]) begin
      automatic int endings = (ends.exists(name) ? ends[name] : 0) + (alarmed.exists(name) ? 1 : 0);
      if (endings != 1) fail($sformatf("radial %s (epoch.radial) has %0d endings, expected exactly one", name, endings));
    end

    foreach (reset_order[n]) begin
      automatic int r = reset_order[n];
      automatic string allowed = "nothing";
      if (LOSES_FRAMES[r]) allowed = "radials in flight and frames not yet sent";
      $display("%s reset: %0d alarm entries, %0d moments and %0d time-series frames lost, allowed: %s", reset_name(r),
               alarm_count[r], moments_lost[r], series_lost[r], allowed);
    end
    if (alarm_count[0] == 0) fail("the proc reset reported no radial in flight");
    if (!moments_caught) fail("the eth_tx reset caught no moments frame, so its radial rule was not exercised");
    else if (alarm_count[4] == 0) fail("the eth_tx reset caught a moments frame but reported no radial");
  endtask

  // Each domain reset alone in mid-traffic, with the first-cycle transfers
  // at the ports the top level drives.
  task automatic case_resets();
    logic [31:0] value, tap_before, tap_after;
    realtime     start;
    int          entries, epochs_before, released;
    automatic realtime write_latency = 0;

    // power-up: an ARP request from the first eth_rx_clk cycle
    wait (dut.ethernet.eth_rx_rst === 1'b1);
    first_is_arp = 1'b1;
    first_armed = 1'b1;
    wait (first_sent);
    first_sent = 1'b0;
    check_first_edge("power-up");
    begin
      automatic int replies = host.arp_replies;
      automatic realtime deadline = $realtime + 50_000.0;
      while (host.arp_replies == replies && $realtime < deadline) #(100);
      if (host.arp_replies == replies) fail("power-up: ARP request from the first eth_rx_clk cycle not answered");
      else $display("%t power-up: ARP request from the first eth_rx_clk cycle answered", $realtime);
    end
    first_is_arp = 1'b0;

    bring_up();
    configure();
    ts_missing_allowed = 1 << 30;
    enable_timer(1'b1);

    // the three ADC domains in the first dwell
    for (int channel = 0; channel < 3; channel++) begin
      automatic int pulses_then = pulse_count;
      automatic int gaps = gaps_seen[channel];
      wait (pulse_count >= pulses_then + 20);
      lane_tap(channel, tap_before);
      epochs_before = epochs;
      start = $realtime;
      test_reset(1 + channel, released);
      if (!released) begin
        host.write_register(16'h0018, 32'h0);
        continue;
      end
      if (test_write_time - start > write_latency) write_latency = test_write_time - start;
      lane_tap(channel, tap_after);
      if (tap_after[7:0] != tap_before[7:0])
        fail($sformatf("%s reset: lane 0 tap %h, %h before", reset_name(1 + channel), tap_after[7:0], tap_before[7:0]));
      after_reset(1 + channel);
      if (epochs != epochs_before) fail($sformatf("%s reset restarted the proc domain", reset_name(1 + channel)));
      if (gaps_seen[channel] != gaps + 1)
        fail($sformatf("%s reset: %0d runs of adc_valid low", reset_name(1 + channel), gaps_seen[channel] - gaps));
    end

    // proc, once the first radial's moments frame has started into its queue
    wait (moments_delay > 0);
    begin
      automatic int pulses_then = pulse_count;
      wait (pulse_count >= pulses_then + 10);
    end
    entries = host.alarm_radial.size();
    epochs_before = epochs;
    host.bad_frames_allowed++;
    start = $realtime;
    test_reset(0, released);
    if (!released) begin
      host.write_register(16'h0018, 32'h0);
    end else begin
      if (test_write_time - start > write_latency) write_latency = test_write_time - start;
      host.read_register(16'h1010, value);
      if (value != 32'd4) fail($sformatf("PRT_SELECT setting %h after the proc reset", value));
      after_reset(0);
      if (epochs != epochs_before + 1) fail($sformatf("%0d epochs after the proc reset", epochs - epochs_before));
      collect_alarms(0, entries);
    end

    // eth_tx, with the write timed so that its reply leaves just before a
    // moments frame starts into the queue
    $display("%t moments frame starts %.2f us after the last beat, TEST_RESET write reaches the bus %.2f us after it is sent",
             $realtime, moments_delay / 1000.0, write_latency / 1000.0);
    begin
      automatic int beats = last_beats;
      wait (last_beats > beats);
    end
    if (moments_delay + 300.0 > write_latency) #(moments_delay + 300.0 - write_latency);
    entries = host.alarm_radial.size();
    host.bad_frames_allowed++;
    first_armed = 1'b1;
    test_reset(4, released);
    if (!released) return;
    first_reply("eth_tx reset");
    after_reset(4);
    collect_alarms(4, entries);

    // eth_rx
    begin
      automatic int pulses_then = pulse_count;
      wait (pulse_count >= pulses_then + 10);
    end
    entries = host.alarm_radial.size();
    first_armed = 1'b1;
    test_reset(5, released);
    if (!released) return;
    first_reply("eth_rx reset");
    after_reset(5);

    begin
      automatic int pulses_then = pulse_count;
      wait (pulse_count >= pulses_then + 10);
    end
    finish_dwell();
    check_counters(1'b1);
    if (host.alarm_radial.size() != entries) fail("alarm entries after the eth_rx reset");

    mark_restart_alarms();
    compare_frames();
    frames_checked = 1'b0;
    account_resets();
  endtask

  // Lost, duplicated and out-of-window requests, a host restart at sequence
  // 1, two clients, PAUSE 0xFFFF, a bad FCS, and a bypass-map write sent
  // three times during a clock fault.
  tb_top_host_pkg::reply_t reply;

  task automatic case_link();
    logic [7:0]  status;
    logic [31:0] value;
    bit          found;
    logic [15:0] old_session;
    realtime     sent, delay;
    logic [31:0] status_word;

    bring_up();

    // lost request: a bad FCS is dropped, the retransmission is served
    host.sequence_number[0]++;
    host.send_link(0, 8'h02, 8'h01, host.session[0], host.sequence_number[0], 16'h0024, 32'h0000_0011, 1'b1);
    host.wait_reply(0, 8'h82, host.sequence_number[0], 200_000.0, reply, found);
    if (found) fail("a request with a bad FCS was answered");
    host.send_link(0, 8'h02, 8'h01, host.session[0], host.sequence_number[0], 16'h0024, 32'h0000_0011, 1'b0);
    host.wait_reply(0, 8'h82, host.sequence_number[0], 200_000.0, reply, found);
    if (!found || reply.status != 0) fail("retransmission after a lost request not served");

    // host restart: a new session starts again at sequence 1, the old one is refused
    old_session = host.session[0];
    host.open_session(0, 32'h1234_0002);
    if (host.session[0] == old_session) fail("a restarted host got its old session number");
    host.write_register(16'h0024, 32'h33);
    host.read_register(16'h0024, value);
    if (value != 32'h33 || host.sequence_number[0] != 2) fail("access at sequence 1 of a new session failed");
    host.send_link(0, 8'h02, 8'h00, old_session, 16'd3, 16'h0000, 32'h0, 1'b0);
    host.wait_reply(0, 8'h83, 16'd3, 200_000.0, reply, found);
    if (!found || reply.kind != 8'h83) fail("request on a replaced session not refused");

    // two clients at the same sequence numbers get their own replies
    host.open_session(1, 32'h5555_0001);
    host.access(1, 1'b0, 16'h0000, 32'h0, status, value);
    host.access(1, 1'b1, 16'h0024, 32'h44, status, value);
    host.access(0, 1'b0, 16'h0000, 32'h0, status, value);
    if (value != 32'h52535030) fail($sformatf("client 0 IDENTITY %h", value));
    host.access(1, 1'b0, 16'h0024, 32'h0, status, value);
    if (value != 32'h44) fail($sformatf("client 1 SCRATCH %h", value));
    if (host.sequence_number[0] != host.sequence_number[1]) fail("clients not at the same sequence number");

    // lost reply: the second client writes in between, and the first
    // client's retransmission gets the stored reply without a second write
    host.access(0, 1'b1, 16'h0024, 32'h11, status, value);
    host.access(1, 1'b1, 16'h0024, 32'h22, status, value);
    host.send_link(0, 8'h02, 8'h01, host.session[0], host.sequence_number[0], 16'h0024, 32'h11, 1'b0);
    host.wait_reply(0, 8'h82, host.sequence_number[0], 200_000.0, reply, found);
    if (!found || reply.status != 0) fail("no stored reply to a retransmitted request");
    host.access(1, 1'b0, 16'h0024, 32'h0, status, value);
    if (value != 32'h22) fail($sformatf("SCRATCH %h after a retransmitted write, expected 22 (executed twice)", value));

    // duplicate while executing: the same proc read twice back to back
    host.sequence_number[0]++;
    host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0], 16'h1608, 32'h0, 1'b0);
    host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0], 16'h1608, 32'h0, 1'b0);
    host.wait_reply(0, 8'h82, host.sequence_number[0], 200_000.0, reply, found);
    if (!found || reply.data != 32'd2048) fail("duplicate proc read not answered with TS_GATE_COUNT");
    host.wait_reply(0, 8'h82, host.sequence_number[0], 100_000.0, reply, found);
    if (found && reply.data != 32'd2048) fail("second reply to a duplicate differs");

    // out of window
    host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0] + 16'd5, 16'h0000, 32'h0, 1'b0);
    host.wait_reply(0, 8'h83, host.sequence_number[0] + 16'd5, 200_000.0, reply, found);
    if (!found || reply.kind != 8'h83 || reply.info != 32'(host.sequence_number[0] + 16'd1))
      fail("out-of-window request not refused with the expected number");

    // PAUSE 0xFFFF is ignored
    host.send_pause(16'hFFFF);
    sent = $realtime;
    host.read_register(16'h0000, value);
    if ($realtime - sent > 100_000.0) fail("link held up after PAUSE 0xFFFF");

    // bypass-map write during a clock fault, sent three times
    configure();
    enable_timer(1'b1);
    wait (pulse_count >= 20);
    stop_data_clocks();
    wait_alarm(100_000.0, delay, status_word);
    host.access(0, 1'b1, 16'h1420, 32'h1, status, value);
    if (status != 8'd1) fail($sformatf("MAP_DATA write during the fault: status %0d, expected domain down", status));
    host.sequence_number[0]++;
    for (int copy = 0; copy < 3; copy++) begin
      sent = $realtime;
      host.send_link(0, 8'h02, 8'h01, host.session[0], host.sequence_number[0], 16'h1424, 32'h0001_0000, 1'b0);
      host.wait_reply(0, 8'h82, host.sequence_number[0], 200_000.0, reply, found);
      if (!found) fail($sformatf("copy %0d of the map write got no reply during the fault", copy));
      else if (reply.status != 8'd1) fail($sformatf("copy %0d of the map write: status %0d, expected domain down", copy, reply.status));
      else if (reply.time_seen - sent > 50_000.0) fail($sformatf("copy %0d answered after %.1f us", copy, (reply.time_seen - sent) / 1000.0));
    end
    host.read_register(16'h000C, value);
    if (!value[0]) fail("CLOCK_FAULT not readable during the fault");
    #(50_000);
    start_data_clocks();
    wait_run(10_000_000.0);
    host.write_register(16'h1420, 32'h1);
    host.write_register(16'h1424, 32'h0001_0000);
    host.read_register(16'h1424, value);
    if (value != 32'h0001_0000) fail($sformatf("MAP_WRITE reads %h after the fault", value));
    finish_dwell();
    check_radials();
  endtask

  // register case tasks
  int register_checks = 0;
  bit frames_checked = 1'b1;

  task automatic check(input bit ok, input string message);
    register_checks++;
    if (!ok) fail(message);
  endtask

  // Accesses of the register case go through one process, so the host's
  // access task is built once instead of at every call.
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [7:0]  served_status;
  logic [31:0] served_data;
  int          requests_taken = 0, requests_served = 0;

  initial forever begin
    wait (requests_taken > requests_served);
    host.access(0, request_write, request_address, request_data, served_status, served_data);
    requests_served++;
  end

  task automatic transact(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [7:0] status, output logic [31:0] value);
    request_write = write;
    request_address = address;
    request_data = data;
    requests_taken++;
    wait (requests_served == requests_taken);
    status = served_status;
    value = served_data;
  endtask

  task automatic access_check(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [7:0] expected_status, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [7:0]  status;
    logic [31:0] value;
    transact(write, address, data, status, value);
    check(status == expected_status && (value & mask) == (expected & mask),
          $sformatf("%s %04h: status %0d data %h, expected status %0d data %h under %h", write ? "write" : "read",
                    address, status, value, expected_status, expected, mask));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    access_check(1'b0, address, 32'h0, 8'd0, expected, mask);
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data,
                             input logic [7:0] expected_status = 8'd0);
    access_check(1'b1, address, data, expected_status, 32'h0, 32'h0);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    transact(1'b0, address, 32'h0, status, value);
    check(status == 0, $sformatf("read %04h: status %0d", address, status));
  endtask

  // Write, then read back what the register table says the register keeps.
  task automatic write_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    write_check(address, data);
    read_check(address, expected, mask);
  endtask

  task automatic poll_clear(input logic [15:0] address, input logic [31:0] mask, input realtime limit,
                            output logic [31:0] value);
    automatic realtime deadline = $realtime + limit;
    logic [7:0] status;
    do transact(1'b0, address, 32'h0, status, value);
    while ((value & mask) != 0 && $realtime < deadline);
    check((value & mask) == 0, $sformatf("%04h still %h after %.0f us", address, value, limit / 1000.0));
  endtask

  function automatic int distance(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference = a - b;
    return difference[15] ? int'(-difference) : int'(difference);
  endfunction

  // fields of every frame the host receives
  realtime     frame_time [$];
  logic [47:0] frame_target_mac [$];
  logic [47:0] frame_source_mac [$];
  logic [31:0] frame_target_ip [$];
  logic [15:0] frame_source_port [$];
  logic [15:0] frame_target_port [$];

  function automatic logic [47:0] frame_bytes(input int start, input int count);
    logic [47:0] value = 0;
    for (int k = 0; k < count; k++) value = {value[39:0], host.phy.frame[start + k]};
    return value;
  endfunction

  always @(host.phy.frames_seen) if (host.phy.frames_seen > 0 && host.phy.frame_length >= 42) begin
    frame_time.push_back($realtime);
    frame_target_mac.push_back(frame_bytes(0, 6));
    frame_source_mac.push_back(frame_bytes(6, 6));
    frame_target_ip.push_back(32'(frame_bytes(30, 4)));
    frame_source_port.push_back(16'(frame_bytes(34, 2)));
    frame_target_port.push_back(16'(frame_bytes(36, 2)));
  end

  // pin timing
  realtime ctrl_release = 0, phy_release = 0, first_mdc = 0;
  realtime reboot_fall = 0, reboot_rise = 0, trig_rise = 0, trig_high = 0, blank_rise = 0, blank_high = 0;
  realtime ssi_edge = 0, ssi_shortest = 0;
  int      reboot_pulses = 0;

  always @(negedge dut.ctrl_rst) ctrl_release = $realtime;
  always @(posedge phy_rst_n) phy_release = $realtime;
  always @(posedge phy_mdc) if (first_mdc == 0 && phy_release != 0) first_mdc = $realtime;
  always @(negedge reboot_n) begin
    reboot_fall = $realtime;
    reboot_pulses++;
  end
  always @(posedge reboot_n) reboot_rise = $realtime;
  always @(posedge trig_out) trig_rise = $realtime;
  always @(negedge trig_out) trig_high = $realtime - trig_rise;
  always @(posedge blank_out) blank_rise = $realtime;
  always @(negedge blank_out) blank_high = $realtime - blank_rise;
  always @(ssi_clk) begin
    if (ssi_edge != 0 && (ssi_shortest == 0 || $realtime - ssi_edge < ssi_shortest)) ssi_shortest = $realtime - ssi_edge;
    ssi_edge = $realtime;
  end

  // PHY management responder at address 1. It answers clause 22 reads from
  // its own register file, which the writes on the bus fill, and logs every
  // write in order. The data bit goes out 50 ns after the MDC rising edge
  // that precedes it, as a PHY drives it.
  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  logic [15:0] phy_register [32] = '{default: 16'h0};
  logic [20:0] phy_writes [$];
  logic [63:0] mdio_bits = '0;
  logic [15:0] mdio_reply;
  logic        mdio_drive = 1'b0, mdio_level = 1'b1;
  int          mdio_reply_edge = -1;

  assign phy_mdio = mdio_drive ? mdio_level : 1'bz;

  always @(posedge phy_mdc) begin
    mdio_bits = {mdio_bits[62:0], phy_mdio === 1'b1};
    if (mdio_reply_edge >= 0) begin
      mdio_reply_edge++;
      if (mdio_reply_edge == 1) begin
        mdio_drive <= #50 1'b1;
        mdio_level <= #50 1'b0;
      end else if (mdio_reply_edge <= 17) begin
        mdio_level <= #50 mdio_reply[17 - mdio_reply_edge];
      end else begin
        mdio_drive <= #50 1'b0;
        mdio_reply_edge = -1;
        mdio_bits = '0;
      end
    end else if (mdio_bits[63:32] == '1 && mdio_bits[31:28] == 4'b0101 && mdio_bits[17:16] == 2'b10) begin
      if (mdio_bits[27:23] == PHY_ADDRESS) begin
        phy_register[mdio_bits[22:18]] = mdio_bits[15:0];
        phy_writes.push_back({mdio_bits[22:18], mdio_bits[15:0]});
      end
      mdio_bits = '0;
    end else if (mdio_bits[45:14] == '1 && mdio_bits[13:10] == 4'b0110 && mdio_bits[9:5] == PHY_ADDRESS) begin
      mdio_reply = phy_register[mdio_bits[4:0]];
      mdio_reply_edge = 0;
    end
  end

  function automatic logic [31:0] mdio_request(input bit write, input logic [4:0] register, input logic [15:0] data);
    return {write, 5'd0, PHY_ADDRESS, register, data};
  endfunction

  function automatic logic [31:0] spi_request(input bit read, input int adc, input logic [12:0] address,
                                             input logic [7:0] data);
    return {read, 5'd0, 2'(adc), 3'd0, address, data};
  endfunction

  // one ADC SPI access, waiting for the bus to finish
  task automatic adc_spi(input bit read, input int adc, input logic [12:0] address, input logic [7:0] data,
                         output logic [31:0] value);
    write_check(16'h0300, spi_request(read, adc, address, data));
    poll_clear(16'h0304, 32'h8000_0000, 100_000.0, value);
  endtask

  // one alignment command, returning ALIGN_RESULT
  task automatic adc_align(input int channel, input logic [13:0] command, input realtime limit,
                           output logic [31:0] result);
    logic [31:0] value;
    write_check(16'h0308, {6'd0, 2'(channel), 10'd0, command});
    poll_clear(16'h030C, 32'h8000_0000, limit, value);
    read_value(16'h0310, result);
  endtask

  task automatic flash_command(input logic [2:0] command, input logic [23:0] address);
    logic [31:0] value;
    write_check(16'h0204, {8'd0, address});
    write_check(16'h0208, {29'd0, command});
    poll_clear(16'h0200, 32'h1, 2_000_000.0, value);
  endtask

  // Eth counters move by one between two reads
  task automatic counter_step(input logic [15:0] address, output logic [31:0] value);
    #(5000);
    read_value(address, value);
  endtask

  // Every documented register: its reset value, what it keeps when written,
  // and what it shows after one dwell, a proc test reset, flash, ADC and
  // encoder operations, and the PHY setup.
  task automatic case_registers();
    logic [31:0] value, first, second, saved [7], result, supervision_before;
    logic [7:0]  status;
    bit          found;
    realtime     moment, host_changed;
    int          frames_before, pulses_before;
    int          programs_before, erases_before;
    logic [31:0] eth_reset [12] = '{32'h0252, 32'h5350_0001, 32'hC0A8_010A, 32'hFFFF, 32'hFFFF_FFFF,
                                    32'hC0A8_0101, 32'd5002, 32'h801F_0D08, 32'h8011_0109, 32'h8015_0019,
                                    32'h801F_0000, 32'h1};
    logic [15:0] eth_zero [12] = '{16'h0134, 16'h0138, 16'h013C, 16'h0144, 16'h0148, 16'h014C, 16'h0154, 16'h015C,
                                   16'h0160, 16'h0164, 16'h016C, 16'h01FC};
    logic [31:0] timer_reset [10] = '{32'd0, 32'd0, 32'd0, 32'd1900, 32'd4, 32'd1840, 32'd8, 32'd32, 32'd96,
                                      32'd640};
    logic [31:0] moments_reset [11] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd16, 32'h8000, 32'd0,
                                        32'd0, 32'd0};
    logic [23:0] protected_address [6] = '{24'h00_0000, 24'h3F_0000, 24'h40_0000, 24'h40_FFFF, 24'hFF_0000,
                                           24'hFF_FF00};
    logic [20:0] setup_order [7] = '{{5'd9, 16'h0200}, {5'd4, 16'h0001}, {5'd31, 16'h0D08}, {5'd17, 16'h0109},
                                     {5'd21, 16'h0019}, {5'd31, 16'h0000}, {5'd0, 16'h1340}};

    frames_checked = 1'b0;
    bring_up();

    // system block
    read_check(16'h0000, 32'h5253_5030);
    read_check(16'h0004, 32'h0001_0002);
    read_check(16'h0008, 32'd1, 32'hFFFF);
    read_check(16'h000C, 32'h0);
    read_check(16'h0010, 32'h0, 32'hFFFF);
    read_check(16'h0014, 32'h0000_00F4, 32'hFF);
    read_check(16'h0018, 32'h0, 32'h3F);
    read_check(16'h0020, 32'h0, 32'hF);
    read_check(16'h0024, 32'h0);
    read_check(16'h0028, 32'h0);
    read_check(16'h00FC, 32'h0);

    // Ethernet block, the PHY still in reset and MDIO busy with it
    foreach (eth_reset[n]) read_check(16'h0100 + 16'(4 * n), eth_reset[n]);
    read_check(16'h0130, 32'h8000_0000);
    foreach (eth_zero[n]) read_check(eth_zero[n], 32'h0);
    read_value(16'h0150, value);
    check(value == host.phy.frames_seen - 1,
          $sformatf("TX_FRAMES %0d with %0d frames seen before its reply", value, host.phy.frames_seen - 1));
    read_value(16'h0158, value);
    check(value == host.sequence_number[0] + 1,
          $sformatf("LINK_REQUESTS %0d after an open and %0d accesses", value, host.sequence_number[0]));
    read_value(16'h0168, value);
    check(value == host.alarm_frames, $sformatf("ALARM_FRAMES %0d, host saw %0d", value, host.alarm_frames));

    // flash controller after its start
    read_check(16'h0200, 32'h0000_0020);
    read_check(16'h0204, 32'h0);
    read_check(16'h0218, 32'd600);
    read_check(16'h021C, 32'h0);
    read_check(16'h0220, 32'h8000_0001);
    read_check(16'h0224, 32'h0);
    read_check(16'h02FC, 32'h0);

    // ADC block
    read_check(16'h0304, 32'h0, 32'h8000_0000);
    read_check(16'h030C, 32'h0, 32'hC000_0000);
    read_value(16'h0310, value);
    read_check(16'h0314, 32'h0);
    read_check(16'h0318, 32'h0, 32'h007F_7F7F);
    read_check(16'h031C, 32'h0);

    // encoder, still disabled
    read_check(16'h0400, 32'h2, 32'h3);
    read_check(16'h0404, 32'd24, 32'hFF);
    read_check(16'h0408, 32'd2400, 32'hFFFF);
    for (int place = 'h0C; place <= 'h20; place += 4)
      read_check(16'h0400 + 16'(place), 32'h0, place == 'h18 ? 32'h3 : 32'hFFFF);
    access_check(1'b0, 16'h0424, 32'h0, 8'd2, 32'h0);
    access_check(1'b1, 16'h0424, 32'h1, 8'd2, 32'h0);

    // address decode
    access_check(1'b0, 16'h0500, 32'h0, 8'd2, 32'h0);
    access_check(1'b0, 16'h0FFC, 32'h0, 8'd2, 32'h0);
    access_check(1'b0, 16'h1700, 32'h0, 8'd2, 32'h0);
    access_check(1'b1, 16'h1700, 32'h1, 8'd2, 32'h0);
    access_check(1'b0, 16'h2000, 32'h0, 8'd2, 32'h0);
    access_check(1'b0, 16'hFFFC, 32'h0, 8'd2, 32'h0);

    // pulse timer, PRT_DATA reads alternating between the two entries
    read_check(16'h1000, 32'h0);
    read_check(16'h1004, 32'h0);
    read_check(16'h1008, 32'h0);
    read_check(16'h100C, 32'd1900);
    read_check(16'h1008, 32'h1);
    read_check(16'h100C, 32'd1900);
    read_check(16'h1008, 32'h0);
    for (int n = 4; n < 10; n++) read_check(16'h1000 + 16'(4 * n), timer_reset[n]);
    for (int place = 'h28; place <= 'h34; place += 4) read_check(16'h1000 + 16'(place), 32'h0);
    read_check(16'h10FC, 32'h0);

    // downconverter and both FIR5 sets
    read_check(16'h1100, 32'h5000_0000);
    read_check(16'h1104, 32'h0, 32'h1);
    read_check(16'h1108, 32'h0, 32'h1F);
    for (int entry = 0; entry < 32; entry++) begin
      write_check(16'h1108, entry);
      read_check(16'h110C, entry < 5 ? 32'd13107 : entry >= 16 && entry < 19 ? 32'd21845 : 32'd0);
    end
    read_check(16'h1108, 32'd31, 32'h1F);
    read_check(16'h1110, 32'h001F_005D);
    read_check(16'h1114, 32'h0);
    read_check(16'h11FC, 32'h0);

    // burst fit and derotator
    read_check(16'h1200, 32'd64);
    for (int place = 'h04; place <= 'h10; place += 4) read_check(16'h1200 + 16'(place), 32'h0);
    read_check(16'h127C, 32'h0);
    read_check(16'h1280, 32'h0);
    read_check(16'h1284, 32'h0);
    read_check(16'h1288, 32'h0);
    read_check(16'h12FC, 32'h0);

    // corner turn
    read_check(16'h1300, 32'h0, 32'h3FF);
    for (int place = 'h04; place <= 'h14; place += 4) read_check(16'h1300 + 16'(place), 32'h0);
    read_check(16'h13FC, 32'h0);

    // clutter filter
    read_check(16'h1400, 32'h001D_0001, 32'h001F_1F03);
    read_check(16'h1404, 32'h0, 32'hFFFF_0000);
    read_value(16'h1408, value);
    read_check(16'h140C, 32'd28, 32'h1F);
    read_check(16'h1414, 32'h0);
    read_check(16'h1438, 32'h0);
    read_check(16'h143C, 32'h0);
    read_check(16'h14FC, 32'h0);

    // moment estimator and framer
    foreach (moments_reset[n]) read_check(16'h1500 + 16'(4 * n), moments_reset[n]);
    read_check(16'h152C, 32'h0000_080E);
    write_read(16'h152C, 32'hFFFF_FFFF, 32'h0000_3F3F);
    write_read(16'h152C, 32'h0000_080E, 32'h0000_080E);
    read_check(16'h15FC, 32'h0);
    read_check(16'h1600, 32'h0);
    read_check(16'h1604, 32'h0);
    read_check(16'h1608, 32'd2048);
    for (int place = 'h0C; place <= 'h1C; place += 4) read_check(16'h1600 + 16'(place), 32'h0);
    read_check(16'h16FC, 32'h0);

    // the scenario's settings read back, then one dwell
    configure();
    foreach (config_address[n])
      if (config_address[n] != 'h1008 && config_address[n] != 'h100C)
        read_check(16'(config_address[n]), config_data[n]);
    write_check(16'h1008, 32'h0);
    read_check(16'h100C, 32'd40);
    read_check(16'h100C, 32'd40);
    read_check(16'h1008, 32'h0);
    timer_enabled = 1'b1;
    write_check(16'h1000, 32'h1);
    #(200_000);
    read_check(16'h1004, 32'h1);

    // system registers while the dwell runs
    write_read(16'h0024, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
    write_check(16'h0020, 32'h0000_000A);
    read_check(16'h0020, 32'hA, 32'hF);
    check(led == 4'hA, $sformatf("led pins %h after LED 0xA", led));
    write_check(16'h0020, 32'hFFFF_FFF5);
    read_check(16'h0020, 32'h5, 32'hF);
    check(led == 4'h5, $sformatf("led pins %h after LED 0x5", led));
    write_check(16'h0028, 32'h1234_5678);
    read_check(16'h0028, 32'h0);
    write_check(16'h001C, 32'h1234_5678, 8'd3);
    #(5000);
    check(reboot_pulses == 0, "reboot_n pulsed after a wrong REBOOT key");

    // link counters
    read_value(16'h0140, first);
    counter_step(16'h0140, second);
    check(second == first + 1, $sformatf("RX_GOOD %0d then %0d over one request", first, second));
    read_value(16'h0158, first);
    counter_step(16'h0158, second);
    check(second == first + 1, $sformatf("LINK_REQUESTS %0d then %0d over one request", first, second));

    host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0] + 16'd1, 16'h0024, 32'h0, 1'b1);
    host.wait_reply(0, 8'h82, host.sequence_number[0] + 16'd1, 50_000.0, reply, found);
    check(!found, "a request with a bad FCS was answered");
    read_check(16'h0144, 32'd1);

    host.send_pause(16'h0001);
    #(5000);
    read_check(16'h0148, 32'd1);

    begin
      automatic logic [15:0] number = host.sequence_number[0] + 16'd1;
      automatic logic [7:0]  payload [$] = {8'h02, 8'h00, host.session[0][15:8], host.session[0][7:0],
                                           number[15:8], number[7:0], 8'h00, 8'h24};
      while (payload.size() < 120) payload.push_back(8'h00);
      host.udp(0, 16'd5000, payload);
      host.send(1'b0);
    end
    host.wait_reply(0, 8'h82, host.sequence_number[0] + 16'd1, 50_000.0, reply, found);
    check(!found, "a 162-byte request was answered");
    read_check(16'h014C, 32'd1);

    host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0] + 16'd7, 16'h0000, 32'h0, 1'b0);
    host.wait_reply(0, 8'h83, host.sequence_number[0] + 16'd7, 200_000.0, reply, found);
    check(found && reply.kind == 8'h83 && reply.status == 8'd1,
          $sformatf("out-of-window request: found %0d kind %h reason %0d", found, reply.kind, reply.status));
    read_check(16'h015C, 32'd1);
    read_check(16'h0160, 32'h0);
    read_check(16'h0164, 32'h0);

    // Ethernet addresses. Requests follow OUR_MAC, so the host changes its
    // target with it.
    write_read(16'h0100, 32'hABCD_0252, 32'h0252);
    write_check(16'h0104, 32'h5350_0002);
    host.board_mac = 48'h0252_5350_0002;
    read_check(16'h0104, 32'h5350_0002);
    check(frame_source_mac[$] == 48'h0252_5350_0002, $sformatf("reply from %h after OUR_MAC changed", frame_source_mac[$]));
    host.board_mac = 48'h0252_5350_0001;
    host.send_link(0, 8'h02, 8'h00, host.session[0], host.sequence_number[0] + 16'd1, 16'h0024, 32'h0, 1'b0);
    host.board_mac = 48'h0252_5350_0002;
    host.wait_reply(0, 8'h82, host.sequence_number[0] + 16'd1, 50_000.0, reply, found);
    check(!found, "a request to the old OUR_MAC was answered");
    write_check(16'h0104, 32'h5350_0001);
    host.board_mac = 48'h0252_5350_0001;
    read_check(16'h0104, 32'h5350_0001);
    write_read(16'h0108, 32'hC0A8_010A, 32'hC0A8_010A);
    write_read(16'h010C, 32'hFFFF_0200, 32'h0200);
    write_read(16'h0110, 32'h0000_0010, 32'h0000_0010);
    write_read(16'h0114, 32'hC0A8_0164, 32'hC0A8_0164);
    write_read(16'h0118, 32'h0001_9C40, 32'h9C40);
    host_changed = $realtime;
    for (int n = 0; n < 4; n++) write_read(16'h011C + 16'(4 * n), 32'h1234_5670 + n, 32'h1234_5670 + n);
    for (int n = 0; n < 4; n++) write_check(16'h011C + 16'(4 * n), eth_reset[7 + n]);

    // encoder: position, offset, refused writes, rates, binary code, line errors
    read_check(16'h0418, 32'h2, 32'h3);
    read_value(16'h0420, first);
    check(first != 0, "no good encoder frame");
    read_value(16'h0410, value);
    check(distance(value[15:0], encoder_position) <= 4,
          $sformatf("POSITION %h, encoder at %h", value, encoder_position));
    write_check(16'h040C, 32'hFFFF_1000);
    read_check(16'h040C, 32'h1000, 32'hFFFF);
    read_value(16'h0414, value);
    check(distance(value[15:0] - 16'h1000, encoder_position) <= 4,
          $sformatf("AZIMUTH %h with OFFSET 0x1000, encoder at %h", value, encoder_position));
    for (int place = 'h10; place <= 'h20; place += 4)
      if (place != 'h18) write_check(16'h0400 + 16'(place), 32'h5, 8'd3);
    read_value(16'h0410, value);
    check(distance(value[15:0], encoder_position) <= 4, $sformatf("POSITION %h after a refused write", value));
    read_value(16'h0420, second);
    check(second >= first, "FRAME_COUNT changed by a refused write");

    write_check(16'h0408, 32'h0001_12C0);
    read_check(16'h0408, 32'd4800, 32'hFFFF);
    read_value(16'h0420, first);
    #(1_000_000);
    read_value(16'h0420, second);
    check(second - first >= 9 && second - first <= 11, $sformatf("%0d frames in 1 ms at 4800 cycles", second - first));
    write_read(16'h0408, 32'd2400, 32'd2400, 32'hFFFF);

    write_check(16'h0404, 32'h0000_0102);
    read_check(16'h0404, 32'h2, 32'hFF);
    #(150_000);
    ssi_shortest = 0;
    #(150_000);
    check(ssi_shortest > 80.0 && ssi_shortest < 86.0, $sformatf("ssi_clk half period %.1f ns at HALF_PERIOD 2", ssi_shortest));
    write_read(16'h0404, 32'd48, 32'd48, 32'hFF);
    #(150_000);
    ssi_shortest = 0;
    #(150_000);
    check(ssi_shortest > 995.0 && ssi_shortest < 1005.0, $sformatf("ssi_clk half period %.1f ns at HALF_PERIOD 48", ssi_shortest));
    write_check(16'h0404, 32'd24);

    write_read(16'h0400, 32'h1, 32'h1, 32'h3);
    #(200_000);
    read_value(16'h0410, value);
    begin
      automatic bit near = 1'b0;
      for (int step = -4; step <= 4; step++) begin
        automatic logic [15:0] position = encoder_position + 16'(step);
        if (value[15:0] == (position ^ (position >> 1))) near = 1'b1;
      end
      check(near, $sformatf("POSITION %h in binary mode, encoder at %h sending Gray code", value, encoder_position));
    end
    write_check(16'h0400, 32'h3);

    read_value(16'h041C, first);
    force ssi_data = 1'b1;
    #(200_000);
    release ssi_data;
    #(100_000);
    read_value(16'h041C, second);
    check(second > first, $sformatf("ERROR_COUNT %0d then %0d with the line held high", first, second));
    read_check(16'h0418, 32'h3, 32'h3);
    write_check(16'h0418, 32'h2);
    read_check(16'h0418, 32'h3, 32'h3);
    write_check(16'h0418, 32'h1);
    read_check(16'h0418, 32'h2, 32'h3);
    write_check(16'h040C, 32'h0);

    // flash: read, program, erase and the refusals
    programs_before = flash.programs;
    erases_before = flash.erases;
    write_read(16'h0204, 32'hFF41_0000, 32'h0041_0000);
    flash_command(3'd1, 24'h41_0000);
    read_check(16'h020C, 32'hFFFF_FFFF);
    write_check(16'h0210, 32'h1141_0000);
    write_check(16'h0210, 32'h2241_0001);
    write_check(16'h0210, 32'h3341_0002);
    write_check(16'h0210, 32'h2241_0001);
    write_check(16'h0210, 32'h4441_0003);
    check(flash.programs == programs_before + 5, $sformatf("%0d programs reached the flash for 5 DATA writes",
                                                           flash.programs - programs_before));
    flash_command(3'd1, 24'h41_0000);
    read_check(16'h020C, 32'h1122_3344);
    flash_command(3'd3, 24'h41_0000);
    read_check(16'h020C, 32'h0, 32'hFF);

    write_check(16'h0208, 32'h2);
    write_check(16'h0208, 32'h1, 8'd3);
    read_check(16'h0200, 32'h0000_0821);
    write_check(16'h0210, 32'h5541_0010, 8'd3);
    poll_clear(16'h0200, 32'h1, 2_000_000.0, value);
    check(flash.erases == erases_before + 1 && flash.last_erase_address == 'h41_0000,
          $sformatf("%0d erases, the last at %h", flash.erases - erases_before, flash.last_erase_address));
    flash_command(3'd1, 24'h41_0000);
    read_check(16'h020C, 32'hFFFF_FFFF);

    programs_before = flash.programs;
    erases_before = flash.erases;
    foreach (protected_address[n]) begin
      write_check(16'h0204, {8'd0, protected_address[n]});
      write_check(16'h0208, 32'h2, 8'd3);
      read_check(16'h0200, 32'h0000_0420);
      write_check(16'h0210, {8'hAA, protected_address[n]}, 8'd3);
      read_check(16'h0200, 32'h0000_0420);
    end
    check(flash.programs == programs_before && flash.erases == erases_before,
          "a refused program or erase reached the flash");
    write_check(16'h0208, 32'h7, 8'd3);
    write_check(16'h0214, 32'h434F_4E46, 8'd3);
    read_check(16'h0200, 32'h0000_0C20);
    write_check(16'h0214, 32'h0, 8'd3);
    write_check(16'h0218, 32'h0, 8'd3);
    read_check(16'h0218, 32'd600);
    write_read(16'h0218, 32'd30, 32'd30);
    write_read(16'h0218, 32'd600, 32'd600);
    read_check(16'h021C, 32'h0);

    // mark the update valid, then a host reboot marks the attempt pending
    flash_command(3'd4, 24'h41_0000);
    read_check(16'h0200, 32'h0000_0026);
    check({flash.memory['h40_0000], flash.memory['h40_0001], flash.memory['h40_0002], flash.memory['h40_0003],
           flash.memory['h40_0004]} == 40'h5253_5042_FE, "boot record after COMMAND 4");
    write_check(16'h001C, 32'h5245_4254);
    moment = $realtime;
    #(20_000);
    check(reboot_pulses == 1 && reboot_fall > moment - 500.0 && reboot_fall < moment + 20_000.0,
          $sformatf("%0d reboot_n pulses, the last at %.2f us, reply seen at %.2f us", reboot_pulses,
                    reboot_fall / 1000.0, moment / 1000.0));
    check(reboot_rise - reboot_fall > 990.0 && reboot_rise - reboot_fall < 1010.0,
          $sformatf("reboot_n low for %.1f ns", reboot_rise - reboot_fall));
    read_check(16'h0200, 32'h0000_002E);
    check(flash.memory['h40_0004] == 8'hFC, $sformatf("boot record flags %h after the reboot", flash.memory['h40_0004]));
    flash_command(3'd5, 24'h41_0000);
    read_check(16'h0200, 32'h0000_0020);
    check(flash.memory['h40_0000] == 8'hFF && flash.memory['h40_0004] == 8'hFF, "boot record left after COMMAND 5");
    read_check(16'h0220, 32'h8000_0001);
    read_check(16'h0008, 32'd1, 32'hFFFF);

    // the end of the dwell, its counters and the data frames' addresses
    finish_dwell();
    read_check(16'h1004, 32'h0);
    read_check(16'h1028, {16'd0, 16'(dut.pulse_info.pulse)});
    read_check(16'h102C, {16'd0, 16'(dut.pulse_info.radial)});
    read_check(16'h1030, {16'd0, 16'(dut.pulse_info.azimuth)});
    check(trig_high > 995.0 && trig_high < 1005.0, $sformatf("trig_out high for %.1f ns at TRIG_WIDTH 96", trig_high));
    check(blank_high > 6650.0 && blank_high < 6680.0, $sformatf("blank_out high for %.1f ns at BLANK_WIDTH 640", blank_high));
    read_check(16'h1204, 32'(pulse_count));
    read_check(16'h1208, 32'h0);
    read_value(16'h120C, value);
    check(value[31:16] >= 16'd64, $sformatf("LAST_FIT %h, amplitude under THRESHOLD", value));
    read_check(16'h1280, 32'h0);
    read_check(16'h1284, 32'h0);
    read_check(16'h1300, 32'h0, 32'h39F);
    read_check(16'h1304, 32'h0);
    read_check(16'h1308, 32'h0);
    read_check(16'h130C, 32'd1);
    read_check(16'h1310, 32'd1);
    read_check(16'h1404, {16'(gates), 16'h0}, 32'hFFFF_0000);
    read_check(16'h1524, 32'(gates));
    read_check(16'h1528, 32'h0);
    read_check(16'h160C, 32'h0);
    read_check(16'h1610, 32'(host.ts_text.size()));
    read_check(16'h1614, 32'(host.moments_text.size()));
    read_check(16'h1618, 32'h0);
    read_check(16'h0154, 32'h0);
    read_check(16'h014C, 32'd1);
    frames_before = 0;
    foreach (frame_time[n])
      if (frame_time[n] > host_changed + 20_000.0 && frame_source_port[n] == 16'd5001) begin
        frames_before++;
        if (frame_target_mac[n] != 48'h0200_0000_0010 || frame_target_ip[n] != 32'hC0A8_0164
            || frame_target_port[n] != 16'h9C40 || frame_source_mac[n] != 48'h0252_5350_0001)
          check(1'b0, $sformatf("data frame %0d to %h %h port %0d from %h", n, frame_target_mac[n],
                                frame_target_ip[n], frame_target_port[n], frame_source_mac[n]));
      end
    check(frames_before > 0, "no data frame after HOST_MAC, HOST_IP and HOST_PORT were written");
    write_read(16'h1304, 32'h1, 32'h0);
    write_read(16'h1308, 32'h3, 32'h0);
    write_read(16'h130C, 32'h1, 32'h0);
    write_read(16'h1310, 32'h1, 32'h0);

    // a refused timer setting and its status bit
    write_check(16'h1014, 32'h0);
    pulses_before = pulse_count;
    timer_enabled = 1'b1;
    write_check(16'h1000, 32'h1);
    #(100_000);
    read_check(16'h1004, 32'h2);
    write_check(16'h1000, 32'h0);
    write_read(16'h1014, 32'hFFFF_F820, 32'd32);
    read_check(16'h1004, 32'h2);
    write_check(16'h1004, 32'h1);
    read_check(16'h1004, 32'h2);
    write_check(16'h1004, 32'h2);
    read_check(16'h1004, 32'h0);
    check(pulse_count == pulses_before, "a trigger under a refused setting");

    // proc settings keep their documented bits
    write_read(16'h1010, 32'hFFFF_FF04, 32'd4);
    write_read(16'h1018, 32'hFFFF_FF08, 32'd8);
    write_read(16'h101C, 32'hFFFF_FFE0, 32'd32);
    write_read(16'h1020, 32'hFFFF_0060, 32'd96);
    write_read(16'h1024, 32'hFFFF_0280, 32'd640);
    write_read(16'h1008, 32'hFFFF_FFFE, 32'd0);
    write_check(16'h100C, 32'hFFFF_0029);
    read_check(16'h1008, 32'd1);
    write_check(16'h100C, 32'hFFFF_002A);
    read_check(16'h100C, 32'd41);
    read_check(16'h100C, 32'd42);

    write_read(16'h1100, 32'h1234_5678, 32'h1234_5678);
    write_check(16'h1104, 32'hFFFF_FFFF);
    read_check(16'h1104, 32'h1, 32'h1);
    write_check(16'h1104, 32'h0);
    read_check(16'h1104, 32'h0, 32'h1);
    write_read(16'h1108, 32'd30, 32'd30, 32'h1F);
    write_check(16'h110C, 32'h0003_FFFF);
    write_check(16'h110C, 32'h0001_FFFF);
    read_check(16'h1108, 32'd0, 32'h1F);
    write_check(16'h1108, 32'd30);
    read_check(16'h110C, 32'hFFFF_FFFF);
    read_check(16'h1108, 32'd30, 32'h1F);
    write_check(16'h1108, 32'd31);
    read_check(16'h110C, 32'h0001_FFFF);
    write_check(16'h1108, 32'd16);
    for (int tap = 0; tap < 16; tap++) write_check(16'h110C, 32'(18'(tap * 7000 - 50000)));
    for (int tap = 0; tap < 16; tap++) begin
      write_check(16'h1108, 32'd16 + tap);
      read_check(16'h110C, 32'(tap * 7000 - 50000));
    end

    write_read(16'h1200, 32'hFFFF_0100, 32'h100);

    write_check(16'h1400, 32'h0000_1E03);
    read_check(16'h1400, 32'h0001_1C03, 32'h001F_1F03);
    write_check(16'h1400, 32'h001F_0000);
    read_check(16'h1400, 32'h001D_0000, 32'h001F_1F03);
    write_check(16'h1400, 32'h001D_0001);
    read_check(16'h1400, 32'h001D_0001, 32'h001F_1F03);
    write_check(16'h1410, 32'h0005_1234);
    read_check(16'h1410, 32'h0005_1234, 32'h001F_FFFF);
    write_check(16'h1410, 32'h0006_ABCD);
    read_check(16'h1410, 32'h0006_ABCD, 32'h001F_FFFF);
    write_check(16'h1410, 32'h8005_0000);
    read_check(16'h1410, 32'h0005_1234, 32'h001F_FFFF);
    write_check(16'h1410, 32'h8006_0000);
    read_check(16'h1410, 32'h0006_ABCD, 32'h001F_FFFF);
    write_read(16'h1420, 32'h0000_0008, 32'h0000_0008);
    write_read(16'h1424, 32'h491F_0000, 32'h491F_0000);
    write_read(16'h1424, 32'h4920_0000, 32'h4920_0000);
    write_read(16'h1430, 32'h3A00_0000 | 32'h1_2345, 32'h3A01_2345);
    write_read(16'h1434, 32'h0030_0000 | 32'h2_0000, 32'h0032_0000);
    write_read(16'h1434, 32'h0040_1234, 32'h0040_1234);
    write_read(16'h1430, 32'h39FC_0100, 32'h39FC_0100);

    write_read(16'h1500, 32'hFFFF_FFFF, 32'h1);
    write_read(16'h1504, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    write_read(16'h1508, 32'hFFFF_FFFF, 32'h00FF_FFFF);
    for (int place = 'h0C; place <= 'h20; place += 4)
      write_read(16'h1500 + 16'(place), 32'hFFFF_FFFF, place == 'h18 ? 32'hFF : 32'hFFFF);
    write_read(16'h1600, 32'hFFFF_FFFF, 32'h1);
    write_read(16'h1604, 32'hFFFF_FFFF, 32'h7FF);
    write_read(16'h1608, 32'hFFFF_FFFF, 32'hFFF);

    // proc test reset: one pulse, over before the next access arrives,
    // settings kept and counters cleared after it, the restart number one
    // higher, DOMAIN_RESET raised and its alarm frame sent to the new host
    // address
    frames_before = host.alarm_frames;
    read_value(16'h0014, supervision_before);
    write_check(16'h0018, 32'h1);
    read_check(16'h0018, 32'h0, 32'h3F);
    wait_run(10_000_000.0);
    read_check(16'h0014, {16'd0, supervision_before[15:8] + 8'd1, 8'd0}, 32'h0000_FF00);
    read_check(16'h1100, 32'h1234_5678);
    read_check(16'h1200, 32'h100);
    read_check(16'h1400, 32'h001D_0001, 32'h001F_1F03);
    read_check(16'h1504, 32'h00FF_FFFF);
    read_check(16'h1604, 32'h7FF);
    read_check(16'h1014, 32'd32);
    read_check(16'h1028, 32'h0);
    read_check(16'h102C, 32'h0);
    read_check(16'h1030, 32'h0);
    read_check(16'h1204, 32'h0);
    read_check(16'h1404, 32'h0, 32'hFFFF_0000);
    read_check(16'h1524, 32'h0);
    read_check(16'h1610, 32'h0);
    read_check(16'h1614, 32'h0);
    read_check(16'h000C, 32'h100, 32'h100);
    read_check(16'h0010, 32'h0, 32'hFFFF);
    #(20_000);
    check(host.alarm_frames > frames_before, "no alarm frame after the proc test reset");
    begin
      automatic int last = 0;
      foreach (frame_time[n]) if (frame_source_port[n] == 16'd5001) last = n;
      check(frame_target_mac[last] == 48'h0200_0000_0010 && frame_target_ip[last] == 32'hC0A8_0164
            && frame_target_port[last] == 16'h9C40,
            $sformatf("alarm frame to %h %h port %0d", frame_target_mac[last], frame_target_ip[last],
                      frame_target_port[last]));
    end
    write_check(16'h000C, 32'h0);
    read_check(16'h000C, 32'h100, 32'h100);
    write_check(16'h000C, 32'h100);
    read_check(16'h000C, 32'h0, 32'h100);
    read_check(16'h0168, 32'(host.alarm_frames));

    // ADC SPI and lane alignment. The samples no longer follow the drivers
    // from here on.
    disturbed = 1'b1;
    for (int adc = 0; adc < 3; adc++) begin
      adc_spi(1'b1, adc, 13'h001, 8'h00, value);
      check(value[7:0] == 8'h4A, $sformatf("ADC %0d chip identity %h", adc, value[7:0]));
    end
    write_check(16'h0300, spi_request(1'b1, 0, 13'h001, 8'h00));
    write_check(16'h0300, spi_request(1'b1, 1, 13'h001, 8'h00), 8'd3);
    poll_clear(16'h0304, 32'h8000_0000, 100_000.0, value);
    adc_spi(1'b0, 0, 13'h00D, 8'h01, value);
    adc_spi(1'b1, 0, 13'h00D, 8'h00, value);
    check(value[7:0] == 8'h01, $sformatf("ADC H test pattern reads %h after writing 1", value[7:0]));
    for (int lane = 0; lane < 7; lane++) adc_align(0, {3'd3, 3'(lane), 8'd0}, 100_000.0, saved[lane]);
    write_check(16'h0308, {14'd0, 3'd1, 11'd0});
    write_check(16'h0308, {14'd0, 3'd3, 11'd0}, 8'd3);
    poll_clear(16'h030C, 32'h8000_0000, 2_000_000.0, value);
    read_value(16'h0310, result);
    check(result[6:0] == 0 && result[15:8] >= 16, $sformatf("search of H: result %h", result));
    adc_spi(1'b0, 0, 13'h00D, 8'h02, value);
    adc_align(0, {3'd2, 11'd0}, 100_000.0, result);
    check(result[6:0] == 0, $sformatf("checkerboard check of H after the search: result %h", result));
    for (int lane = 0; lane < 7; lane++) begin
      adc_align(0, {3'd4, 3'(lane), saved[lane][7:0]}, 100_000.0, result);
      check(result[15:0] == 0, $sformatf("set lane %0d: result %h", lane, result));
    end
    for (int lane = 0; lane < 7; lane++) begin
      adc_align(0, {3'd3, 3'(lane), 8'd0}, 100_000.0, result);
      check(result[7:0] == saved[lane][7:0], $sformatf("lane %0d reads %h after set to %h", lane, result, saved[lane]));
    end
    adc_align(0, {3'd2, 11'd0}, 100_000.0, result);
    check(result[6:0] == 0, $sformatf("checkerboard check of H with the first taps: result %h", result));
    adc_spi(1'b0, 0, 13'h00D, 8'h00, value);
    adc_spi(1'b0, 0, 13'h014, 8'h01, value);
    adc_spi(1'b1, 0, 13'h014, 8'h00, value);
    check(value[7:0] == 8'h01, $sformatf("ADC H output mode reads %h after writing 1", value[7:0]));
    adc_spi(1'b0, 0, 13'h014, 8'h00, value);
    write_read(16'h0314, 32'hE, 32'hE);
    write_read(16'h0314, 32'h1, 32'h1);
    check(adc_pdn == 1'b1, "adc_pdn low with CONTROL bit 0 set");
    write_read(16'h0314, 32'h0, 32'h0);
    check(adc_pdn == 1'b0, "adc_pdn high with CONTROL bit 0 clear");

    // An ADC V test reset in the middle of a search aborts it. The taps it
    // leaves behind are for the restart to find, so V's latency is taken
    // afresh.
    write_check(16'h0308, {6'd0, 2'd1, 10'd0, 3'd1, 11'd0});
    #(100_000);
    write_check(16'h0018, 32'h4);
    first_latency[1] = -1;
    read_check(16'h030C, 32'h4000_0000, 32'h4000_0000);
    wait_run(10_000_000.0);
    write_check(16'h000C, 32'hFFFF_FFFF);
    read_check(16'h0318, 32'h0, 32'h007F_7F7F);

    // PHY management once the setup has run
    do begin
      #(200_000);
      transact(1'b0, 16'h0130, 32'h0, status, value);
    end while (!value[30] && $realtime < 25_000_000.0);
    read_check(16'h0130, 32'h4000_0000, 32'hC001_0000);
    check(phy_release - ctrl_release > 9_990_000.0 && phy_release - ctrl_release < 10_010_000.0,
          $sformatf("phy_rst_n released %.3f ms after ctrl_rst", (phy_release - ctrl_release) / 1.0e6));
    check(first_mdc - phy_release > 4_990_000.0 && first_mdc - phy_release < 5_050_000.0,
          $sformatf("first MDC %.3f ms after phy_rst_n", (first_mdc - phy_release) / 1.0e6));
    check(phy_writes.size() == 7, $sformatf("%0d setup writes", phy_writes.size()));
    foreach (setup_order[n])
      check(n < phy_writes.size() && phy_writes[n] == setup_order[n],
            $sformatf("setup write %0d: %h, expected register %0d value %h", n, n < phy_writes.size() ? phy_writes[n] : 0,
                      setup_order[n][20:16], setup_order[n][15:0]));

    write_check(16'h0130, mdio_request(1'b0, 5'd9, 16'h0));
    poll_clear(16'h0130, 32'h8000_0000, 100_000.0, value);
    read_check(16'h0130, 32'h4000_0200);
    write_check(16'h0130, mdio_request(1'b1, 5'd22, 16'hBEEF));
    poll_clear(16'h0130, 32'h8000_0000, 100_000.0, value);
    check(phy_register[22] == 16'hBEEF, $sformatf("PHY register 22 holds %h after an MDIO write", phy_register[22]));
    write_check(16'h0130, mdio_request(1'b0, 5'd22, 16'h0));
    poll_clear(16'h0130, 32'h8000_0000, 100_000.0, value);
    read_check(16'h0130, 32'h4000_BEEF);
    write_check(16'h0130, mdio_request(1'b1, 5'd23, 16'h1111));
    read_check(16'h0130, 32'hC000_0000, 32'hC000_0000);
    write_check(16'h0130, mdio_request(1'b1, 5'd23, 16'h2222));
    poll_clear(16'h0130, 32'h8000_0000, 100_000.0, value);
    check(phy_register[23] == 16'h1111 && phy_writes.size() == 9,
          $sformatf("PHY register 23 holds %h after %0d writes, expected 1111 from the first", phy_register[23],
                    phy_writes.size() - 8));

    write_read(16'h012C, 32'h0000_0003, 32'h3);
    write_check(16'h012C, 32'h8000_0001);
    read_check(16'h012C, 32'h1);
    #(2_000);
    check(phy_rst_n == 1'b0, "phy_rst_n high after a PHY_CONTROL restart");
    read_check(16'h0130, 32'h0, 32'h4000_0000);

    check(flash.protocol_errors == 0, $sformatf("%0d flash protocol errors", flash.protocol_errors));
    $display("%t register case: %0d checks", $realtime, register_checks);
  endtask

  task automatic final_checks();
    if (sram.errors != 0) fail($sformatf("%0d SRAM pin errors", sram.errors));
    if (host.errors != 0) fail($sformatf("%0d host errors", host.errors));
    if (late_fits != 0) fail($sformatf("%0d fits queued after gate 0 reached the derotator", late_fits));
    if (capture_errors != 0) fail($sformatf("%0d crossing samples differ from the ADC", capture_errors));
    guard.report();
    if (guard.violations() != 0) fail($sformatf("%0d transfers taken in reset", guard.violations()));
    foreach (host.alarm_radial[n])
      $display("alarm entry: epoch %0d radial %0d reason %0d", epoch_at(host.alarm_time[n]), host.alarm_radial[n],
               host.alarm_reason[n]);
    $display("pulses %0d, epochs %0d, smallest fit margin %0d cycles, SRAM reads %0d writes %0d turns %0d read-write-read %0d, alarms %0d",
             pulse_count, epochs, fit_margin_min, sram.reads, sram.writes, sram.read_write_turns, sram.back_to_back,
             host.alarm_frames);
  endtask

  realtime limit_ms = 200.0;
  bit      finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (frames_checked) compare_frames();
    final_checks();
    $display("case %s: %s", case_name, failures == 0 ? "PASS" : "FAIL");
`ifdef LINE_COVERAGE
    // $fatal exits before the coverage file is written, so a failed case ends with $finish here
    if (failures != 0) $display("case %s failed", case_name);
`else
    if (failures != 0) $fatal(1, "case %s failed", case_name);
`endif
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
    if (!$value$plusargs("stim=%s", stim_folder)) $fatal(1, "+stim= missing");
    if (!$value$plusargs("record=%s", record_path)) record_path = {stim_folder, "/record.txt"};
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = {stim_folder, "/expected.txt"};
    void'($value$plusargs("limit_ms=%f", limit_ms));
    void'($value$plusargs("stop_after=%d", stop_after));
    record = $fopen(record_path, "w");

    // board skew of each LVDS pair, from the capture unit's own cases
    adc_h.dco_delay_ps = 2604;
    adc_h.skew_ps = '{0, 150, 300, 450, 600, 750, 900};
    adc_v.dco_delay_ps = 3104;
    adc_v.skew_ps = '{1900, 2100, 200, 2300, 100, 1000, 0};
    adc_b.dco_delay_ps = 2404;
    adc_b.skew_ps = '{500, 350, 1600, 250, 1400, 50, 600};
    load_stimulus();
    encoder.angle = longint'(encoder_start) << 16;
    #1;
    encoder.step = longint'(real'(encoder_millidegrees) / 1000.0 / 360.0 * 65536.0 * 65536.0 * 20.833e-9);
    stimulus_ready = 1'b1;

    // The CI build leaves out the other cases, whose inlined code would
    // triple its compile time.
    case (case_name)
      "basic":  case_basic();
      "ci":     case_ci();
      "script": case_script();
      "lanes":  case_lanes();
`ifndef TB_TOP_CI_CASES
      "link":   case_link();
      "slip":   case_slip();
      "stop":   case_stop();
      "span":   case_span();
      "seams":  case_seams();
      "pause":  case_pause();
      "cut":    case_cut();
      "resets": case_resets();
      "registers": case_registers();
`endif
      default:  fail({"unknown case ", case_name});
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(limit_ms * 1.0e6);
    fail($sformatf("time limit of %.1f ms reached", limit_ms));
    finish_run();
  end

endmodule
