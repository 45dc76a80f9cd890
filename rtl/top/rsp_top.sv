// The image's release, read back by VERSION. It is the one place where a
// build sets it (major in 31:16, minor in 15:0).
module rsp_top #(
  parameter logic [31:0] RELEASE   = 32'h0001_0002,
  parameter bit FACTORY_IMAGE      = 1'b1,
  parameter int TICKS_PER_SECOND   = 48_000_000,
  parameter int FLASH_PROGRAM_WAIT = TICKS_PER_SECOND / 100,
  parameter int FLASH_ERASE_WAIT   = 5 * TICKS_PER_SECOND
) (
  // ADC H, bank 6
  input  logic [6:0]  adc_h_data,
  input  logic        adc_h_dco,

  // ADC V, bank 7
  input  logic [6:0]  adc_v_data,
  input  logic        adc_v_dco,

  // ADC B, bank 2
  input  logic [6:0]  adc_b_data,
  input  logic        adc_b_dco,

  // radar timing, ADC SPI, encoder, reboot, bank 2
  output logic        trig_out,
  output logic        blank_out,
  output logic        adc_sclk,
  inout  wire         adc_sdio,
  output logic [2:0]  adc_cs_n,
  output logic        adc_pdn,
  output logic        ssi_clk,
  input  logic        ssi_data,
  output logic        reboot_n,

  // ZBT SRAM, banks 0, 1 and 3
  output logic        sram_clk,
  output logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_ce_n,
  output logic        sram_adv_ld_n,
  output logic        sram_cke_n,
  output logic        sram_oe_n,
  output logic        sram_zz,

  // RGMII PHY, bank 3
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  input  logic        phy_int_n,

  // oscillators, bank 3
  input  logic        osc_25m,
  input  logic        osc_48m,

  // configuration flash, bank 8
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // status LEDs, banks 6 and 7
  output logic [3:0]  led
);


  import rsp_pkg::*;
  import ctrl_pkg::*;

  // clocks
  logic adc_h_clk, adc_v_clk, adc_b_clk;
  logic proc_clk, sram_phase_clk, eth_tx_clk, eth_rx_clk, ctrl_clk;
  logic proc_locked, eth_locked;
  logic [2:0] adc_present_toggle;
  logic proc_clk_en, pll_proc_rst;

  clock_gen clocks (
    .adc_h_dco, .adc_v_dco, .adc_b_dco, .rgmii_rxc, .osc_25m, .osc_48m,
    .pll_proc_rst, .proc_clk_en,
    .adc_h_clk, .adc_v_clk, .adc_b_clk, .proc_clk, .sram_phase_clk,
    .eth_tx_clk, .eth_rx_clk, .ctrl_clk,
    .proc_locked, .eth_locked, .adc_present_toggle
  );

  // power-on reset
  // The counter relies on the device's configuration-time clear of every
  // flop, so it needs no reset of its own.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] power_on_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       power_on_rst;

  always_ff @(posedge ctrl_clk)
    if (!power_on_count[4]) power_on_count <= power_on_count + 1'b1;

  assign power_on_rst = !power_on_count[4];

  // domain resets
  logic ctrl_rst, proc_rst, proc_cfg_rst;
  // The supervisor also takes eth_tx_rst as a level through its own cdc_sync.
  /* verilator lint_off SYNCASYNCNET */
  logic eth_tx_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic adc_h_rst, adc_v_rst, adc_b_rst;
  logic proc_rst_req, test_eth_tx_rst, test_eth_rx_rst;
  logic [2:0] adc_rst_req;
  logic proc_rst_local, proc_cfg_rst_local;

  rst_sync ctrl_reset   (.clk(ctrl_clk),   .rst_in(power_on_rst),                    .rst_out(ctrl_rst));

  // ADC reset requests
  // Each ADC reset synchronizer takes one ctrl_clk flop, set at once by
  // ctrl_rst. Fed through a gate straight from ctrl_rst's wide net, the
  // crossing into adc_b_clk took 11.4 ns on one seed against its 10.4 ns bound.
  logic [2:0] adc_reset_in;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) adc_reset_in <= '1;
    else          adc_reset_in <= adc_rst_req;

  // The eth_tx reset request takes a flop of its own for the same reason.
  logic eth_tx_reset_in;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) eth_tx_reset_in <= 1'b1;
    else          eth_tx_reset_in <= test_eth_tx_rst;

  rst_sync proc_reset   (.clk(proc_clk),   .rst_in(ctrl_rst | proc_rst_req),         .rst_out(proc_rst_local));
  rst_sync proc_config  (.clk(proc_clk),   .rst_in(ctrl_rst),                        .rst_out(proc_cfg_rst_local));
  rst_sync adc_h_reset  (.clk(adc_h_clk),  .rst_in(adc_reset_in[0]),                 .rst_out(adc_h_rst));
  rst_sync adc_v_reset  (.clk(adc_v_clk),  .rst_in(adc_reset_in[1]),                 .rst_out(adc_v_rst));
  rst_sync adc_b_reset  (.clk(adc_b_clk),  .rst_in(adc_reset_in[2]),                 .rst_out(adc_b_rst));
  rst_sync eth_tx_reset (.clk(eth_tx_clk), .rst_in(eth_tx_reset_in | !eth_locked),      .rst_out(eth_tx_rst));

  // The two proc resets reach nearly every flop of the processing domain, and
  // their release must arrive within a proc_clk cycle. Each is therefore
  // distributed on a primary clock net through a DCCA.
  DCCA proc_rst_buffer (.CLKI(proc_rst_local), .CE(1'b1), .CLKO(proc_rst));
  DCCA proc_cfg_rst_buffer (.CLKI(proc_cfg_rst_local), .CE(1'b1), .CLKO(proc_cfg_rst));

  // ADC capture and crossings
  adc_sample_t adc_h_sample, adc_v_sample, adc_b_sample;
  logic        adc_h_valid, adc_v_valid, adc_b_valid;
  logic [2:0]  slip, bit_swap, align_valid, align_ready, align_done, align_abort;
  logic [13:0] align_cmd;
  logic [2:0][15:0] align_result;

  adc_capture capture_h (
    .adc_clk(adc_h_clk), .adc_rst(adc_h_rst), .adc_pins(adc_h_data),
    .ctrl_clk, .ctrl_rst, .bit_swap(bit_swap[0]),
    .align_valid(align_valid[0]), .align_cmd, .align_ready(align_ready[0]),
    .align_done(align_done[0]), .align_abort(align_abort[0]), .align_result(align_result[0]),
    .proc_clk, .proc_rst, .adc_data(adc_h_sample), .adc_valid(adc_h_valid), .slip(slip[0])
  );

  adc_capture capture_v (
    .adc_clk(adc_v_clk), .adc_rst(adc_v_rst), .adc_pins(adc_v_data),
    .ctrl_clk, .ctrl_rst, .bit_swap(bit_swap[1]),
    .align_valid(align_valid[1]), .align_cmd, .align_ready(align_ready[1]),
    .align_done(align_done[1]), .align_abort(align_abort[1]), .align_result(align_result[1]),
    .proc_clk, .proc_rst, .adc_data(adc_v_sample), .adc_valid(adc_v_valid), .slip(slip[1])
  );

  adc_capture capture_b (
    .adc_clk(adc_b_clk), .adc_rst(adc_b_rst), .adc_pins(adc_b_data),
    .ctrl_clk, .ctrl_rst, .bit_swap(bit_swap[2]),
    .align_valid(align_valid[2]), .align_cmd, .align_ready(align_ready[2]),
    .align_done(align_done[2]), .align_abort(align_abort[2]), .align_result(align_result[2]),
    .proc_clk, .proc_rst, .adc_data(adc_b_sample), .adc_valid(adc_b_valid), .slip(slip[2])
  );

  // control register bus
  logic        rb_req, rb_write, rb_done;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  rb_status_t  rb_status;

  logic [CTRL_BLOCKS-1:0]       blk_req, blk_done;
  logic                         blk_write;
  logic [7:0]                   blk_addr;
  logic [31:0]                  blk_wdata;
  logic [CTRL_BLOCKS-1:0][31:0] blk_rdata;
  logic [CTRL_BLOCKS-1:0][1:0]  blk_status;

  logic        pb_req, pb_done;
  logic [2:0]  pb_unit;
  logic [31:0] pb_rdata;
  logic [1:0]  pb_status;

  regbus decode (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_done, .rb_rdata, .rb_status,
    .blk_req, .blk_write, .blk_addr, .blk_wdata, .blk_done, .blk_rdata, .blk_status,
    .pb_req, .pb_unit, .pb_done, .pb_rdata, .pb_status
  );

  // proc configuration ports
  logic [PROC_UNITS-1:0]       cfg_wr, cfg_rd;
  logic [7:0]                  cfg_addr;
  logic [31:0]                 cfg_wdata;
  logic [PROC_UNITS-1:0][31:0] cfg_rdata;

  proc_bridge bridge (
    .ctrl_clk, .ctrl_rst,
    .pb_req, .pb_write(blk_write), .pb_unit, .pb_addr(blk_addr), .pb_wdata(blk_wdata),
    .pb_done, .pb_rdata, .pb_status, .proc_clk_en, .proc_rst_req,
    .proc_clk, .proc_rst, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  // Each proc unit takes its own registered copy of the strobes, address and
  // write data, so the bus does not fan out from one set of flops across the
  // device. The bridge waits one cycle more for the read data.
  logic [PROC_UNITS-1:0]       unit_wr, unit_rd;
  logic [PROC_UNITS-1:0][7:0]  unit_addr;
  logic [PROC_UNITS-1:0][31:0] unit_wdata;

  for (genvar unit = 0; unit < PROC_UNITS; unit++) begin : register_copy
    (* keep *)
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) begin
        unit_wr[unit] <= 1'b0;
        unit_rd[unit] <= 1'b0;
      end else begin
        unit_wr[unit] <= cfg_wr[unit];
        unit_rd[unit] <= cfg_rd[unit];
      end

    (* keep *)
    always_ff @(posedge proc_clk) begin
      unit_addr[unit]  <= cfg_addr;
      unit_wdata[unit] <= cfg_wdata;
    end
  end

  // system registers and supervision
  // The boot count reads as zero until the flash controller has advanced
  // its tally at start-up.
  logic [15:0] boot_count;
  logic        boot_count_valid;
  logic [31:0] status;
  logic [15:0] status_event;
  logic [15:0] supervision;
  logic        status_ack, alarm_ack, test_proc_rst, reboot_req, fault, reply_left;
  logic [15:0] alarm_ack_number;
  logic [2:0]  test_adc_rst;
  logic        align_start, align_cancel, align_busy, align_finished, align_ok;
  logic        radial_sent, alarm_push, open_toggle, mom_commit;
  logic [15:0] open_radial, open_azimuth, sent_radial, alarm_radial, alarm_azimuth;
  logic [15:0] commit_radial, overrun_radial;
  logic        overrun_valid, overrun_ready;
  logic [7:0]  alarm_restart, restart;
  logic [3:0]  alarm_reason;

  sys_regs #(.VERSION(RELEASE)) system (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(blk_req[BLK_SYSTEM]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_SYSTEM]), .blk_rdata(blk_rdata[BLK_SYSTEM]), .blk_status(blk_status[BLK_SYSTEM]),
    .boot_count(boot_count_valid ? boot_count : 16'd0), .status_event({16'd0, status_event}), .supervision,
    .reply_left,
    .status, .status_ack, .alarm_ack, .alarm_ack_number, .test_proc_rst, .test_adc_rst, .test_eth_tx_rst, .test_eth_rx_rst,
    .reboot_req, .led
  );

  supervisor supervision_unit (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .adc_present_toggle, .proc_locked, .slip, .test_proc_rst, .test_adc_rst,
    .proc_clk_en, .proc_rst_req, .adc_rst_req, .pll_proc_rst, .fault, .status_event,
    .state_view(supervision),
    .align_start, .align_cancel, .align_busy, .align_done(align_finished), .align_ok,
    .proc_clk, .proc_rst, .open_toggle, .open_radial, .open_azimuth,
    .mom_commit, .commit_radial, .proc_restart(restart), .overrun_valid, .overrun_radial, .overrun_ready,
    .eth_tx_rst, .radial_sent, .sent_radial,
    .alarm_push, .alarm_radial, .alarm_azimuth, .alarm_restart, .alarm_reason
  );

  // ADC SPI and lane alignment
  logic sdio_out, sdio_oe;

  adc_ctrl adc_control (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(blk_req[BLK_ADC]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_ADC]), .blk_rdata(blk_rdata[BLK_ADC]), .blk_status(blk_status[BLK_ADC]),
    .seq_start(align_start), .seq_cancel(align_cancel), .seq_busy(align_busy),
    .seq_done(align_finished), .seq_ok(align_ok),
    .align_valid, .align_cmd, .align_ready, .align_done, .align_abort, .align_result, .bit_swap,
    .adc_sclk, .adc_cs_n, .sdio_out, .sdio_oe, .sdio_in(adc_sdio), .adc_pdn
  );

  assign adc_sdio = sdio_oe ? sdio_out : 1'bz;

  // flash and reboot
  logic reply_sent;

  // The image identity comes from one kept LUT, so the update bitstream is
  // the routed factory design with this LUT's contents inverted. Both images
  // then share one placement, routing and timing.
  logic factory_image;

  (* keep *) LUT4 #(.INIT(FACTORY_IMAGE ? 16'hFFFF : 16'h0000)) image_lut (
    .A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(factory_image)
  );

  flash_ctrl #(
    .TICKS_PER_SECOND(TICKS_PER_SECOND), .PROGRAM_WAIT(FLASH_PROGRAM_WAIT), .ERASE_WAIT(FLASH_ERASE_WAIT)
  ) flash (
    .clk(ctrl_clk), .rst(ctrl_rst), .factory_image,
    .blk_req(blk_req[BLK_FLASH]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_FLASH]), .blk_rdata(blk_rdata[BLK_FLASH]), .blk_status(blk_status[BLK_FLASH]),
    .reboot_req, .eth_tx_clk, .reply_sent, .reboot_n, .boot_count, .boot_count_valid,
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  // azimuth encoder
  logic [15:0] encoder_azimuth;

  encoder azimuth_encoder (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(blk_req[BLK_ENCODER]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_ENCODER]), .blk_rdata(blk_rdata[BLK_ENCODER]), .blk_status(blk_status[BLK_ENCODER]),
    .ssi_clk, .ssi_data, .proc_clk, .proc_rst, .azimuth(encoder_azimuth)
  );

  // pulse timer
  logic [7:0]  grid_phase, burst_start;
  logic        grid_tick, pulse_start;
  logic [5:0]  burst_length;
  pulse_info_t pulse_info;
  tick_tag_t   tick_tag;

  // The supervisor takes the open notice as a toggle, so the strobe and its
  // reset-cleared radial and azimuth stay unconnected here.
  /* verilator lint_off PINCONNECTEMPTY */
  pulse_timer timer (
    .clk(proc_clk), .rst(proc_rst), .cfg_rst(proc_cfg_rst),
    .cfg_wr(unit_wr[UNIT_PULSE]), .cfg_rd(unit_rd[UNIT_PULSE]), .cfg_addr(unit_addr[UNIT_PULSE]),
    .cfg_wdata(unit_wdata[UNIT_PULSE]),
    .cfg_rdata(cfg_rdata[UNIT_PULSE]),
    .encoder_azimuth, .grid_phase, .grid_tick, .pulse_start, .pulse_info, .tick_tag,
    .burst_start, .burst_length, .trig_out, .blank_out,
    .radial_open(), .radial(), .azimuth(),
    .open_toggle, .open_radial, .open_azimuth
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // downconverters
  logic hv_valid, b_valid;
  iq_t  h_iq, v_iq, b_iq;

  ddc downconverters (
    .proc_clk, .proc_rst, .cfg_rst(proc_cfg_rst), .grid_phase,
    .cfg_wr(unit_wr[UNIT_DDC]), .cfg_rd(unit_rd[UNIT_DDC]), .cfg_addr(unit_addr[UNIT_DDC]),
    .cfg_wdata(unit_wdata[UNIT_DDC]),
    .cfg_rdata(cfg_rdata[UNIT_DDC]),
    .adc_h_data(adc_h_sample), .adc_h_valid, .adc_v_data(adc_v_sample), .adc_v_valid,
    .adc_b_data(adc_b_sample), .adc_b_valid,
    .hv_valid, .h_iq, .v_iq, .b_valid, .b_iq
  );

  // burst fit and derotation
  logic      fit_valid, gate_valid;
  fit_t      fit, gate_fit;
  gate_tag_t gate_tag;
  iq_t       gate_h, gate_v;
  logic [31:0] fit_rdata, derotator_rdata;
  logic        burst_rd_held;

  burst_fit burst (
    .clk(proc_clk), .rst(proc_rst), .cfg_rst(proc_cfg_rst),
    .cfg_wr(unit_wr[UNIT_BURST] && unit_addr[UNIT_BURST][7] == 1'b0),
    .cfg_rd(unit_rd[UNIT_BURST] && unit_addr[UNIT_BURST][7] == 1'b0),
    .cfg_addr(unit_addr[UNIT_BURST]), .cfg_wdata(unit_wdata[UNIT_BURST]), .cfg_rdata(fit_rdata),
    .pulse_start, .pulse_info, .burst_start, .burst_length,
    .b_valid, .b_iq, .fit_valid, .fit
  );

  derotator derotation (
    .clk(proc_clk), .rst(proc_rst), .cfg_rst(proc_cfg_rst),
    .cfg_wr(unit_wr[UNIT_BURST] && unit_addr[UNIT_BURST][7] == 1'b1),
    .cfg_rd(unit_rd[UNIT_BURST] && unit_addr[UNIT_BURST][7] == 1'b1),
    .cfg_addr(unit_addr[UNIT_BURST]), .cfg_wdata(unit_wdata[UNIT_BURST]), .cfg_rdata(derotator_rdata),
    .fit_valid, .fit, .grid_tick, .tick_tag, .hv_valid, .h_iq, .v_iq,
    .gate_valid, .gate_tag, .gate_h, .gate_v, .gate_fit
  );

  always_ff @(posedge proc_clk)
    if (unit_rd[UNIT_BURST]) burst_rd_held <= unit_addr[UNIT_BURST][7];

  assign cfg_rdata[UNIT_BURST] = burst_rd_held ? derotator_rdata : fit_rdata;

  // corner turn
  // The clutter filter holds tables_loading while a load of its tables is
  // open, and no drain starts meanwhile.
  logic         vec_valid, vec_ready, vec_last_gate, radial_drop, tables_loading;
  iq_t          vec_h, vec_v;
  logic [6:0]   vec_index;
  logic [10:0]  vec_gate;
  radial_info_t vec_radial, radial_info;
  logic [35:0]  sram_dq_o, sram_dq_t, sram_dq_i;

  corner_turn corner (
    .proc_clk, .proc_rst, .cfg_rst(proc_cfg_rst), .fault, .tables_loading,
    .pulse_start, .pulse_info, .gate_valid, .gate_tag, .gate_h, .gate_v, .gate_fit,
    .vec_valid, .vec_ready, .vec_h, .vec_v, .vec_index, .vec_gate, .vec_radial, .vec_last_gate,
    .radial_drop, .radial_info,
    .cfg_wr(unit_wr[UNIT_CORNER]), .cfg_rd(unit_rd[UNIT_CORNER]), .cfg_addr(unit_addr[UNIT_CORNER]),
    .cfg_wdata(unit_wdata[UNIT_CORNER]),
    .cfg_rdata(cfg_rdata[UNIT_CORNER]),
    .sram_clk_phase(sram_phase_clk), .sram_clk, .sram_a, .sram_dq_o, .sram_dq_t, .sram_dq_i,
    .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_adv_ld_n, .sram_cke_n, .sram_oe_n, .sram_zz
  );

  for (genvar k = 0; k < 36; k++) begin : sram_data_pin
    BB pad (.I(sram_dq_o[k]), .T(sram_dq_t[k]), .O(sram_dq_i[k]), .B(sram_dq[k]));
  end

  // clutter filter
  logic         flt_valid, flt_last_gate, flt_bypass;
  iq_t          flt_h, flt_v;
  logic [6:0]   flt_index;
  logic [10:0]  flt_gate;
  radial_info_t flt_radial;
  logic [5:0]   flt_order;
  logic         flt_drop;
  logic [17:0]  flt_noise0, flt_noise1, flt_noise2;

  clutter_filter clutter (
    .clk(proc_clk), .rst(proc_rst), .tables_loading,
    .vec_valid, .vec_ready, .vec_h, .vec_v, .vec_index, .vec_gate, .vec_radial, .vec_last_gate,
    .flt_valid, .flt_h, .flt_v, .flt_index, .flt_gate, .flt_radial, .flt_last_gate,
    .flt_order, .flt_bypass, .flt_drop, .flt_noise0, .flt_noise1, .flt_noise2,
    .cfg_wr(unit_wr[UNIT_CLUTTER]), .cfg_rd(unit_rd[UNIT_CLUTTER]), .cfg_addr(unit_addr[UNIT_CLUTTER]),
    .cfg_wdata(unit_wdata[UNIT_CLUTTER]),
    .cfg_rdata(cfg_rdata[UNIT_CLUTTER])
  );

  // clutter to moments stage
  // The two units sit far apart, so the gate stream is registered between
  // them; the estimator's accumulator enables come from the gate index.
  logic         est_valid, est_last_gate, est_bypass, est_drop;
  iq_t          est_h, est_v;
  logic [6:0]   est_index;
  logic [10:0]  est_gate;
  radial_info_t est_radial;
  logic [5:0]   est_order;
  logic [17:0]  est_noise0, est_noise1, est_noise2;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) est_valid <= 1'b0;
    else          est_valid <= flt_valid;

  always_ff @(posedge proc_clk) begin
    est_h         <= flt_h;
    est_v         <= flt_v;
    est_index     <= flt_index;
    est_gate      <= flt_gate;
    est_radial    <= flt_radial;
    est_last_gate <= flt_last_gate;
    est_order     <= flt_order;
    est_bypass    <= flt_bypass;
    est_drop      <= flt_drop;
    est_noise0    <= flt_noise0;
    est_noise1    <= flt_noise1;
    est_noise2    <= flt_noise2;
  end

  // moment estimator
  logic         mom_valid, mom_last_gate, mom_cut;
  logic [10:0]  mom_gate;
  moments_t     mom;
  radial_info_t mom_radial, cut_radial;

  moments estimator (
    .clk(proc_clk), .rst(proc_rst), .cfg_rst(proc_cfg_rst),
    .flt_valid(est_valid), .flt_h(est_h), .flt_v(est_v), .flt_index(est_index), .flt_gate(est_gate),
    .flt_radial(est_radial), .flt_last_gate(est_last_gate), .flt_order(est_order), .flt_bypass(est_bypass), .flt_drop(est_drop),
    .flt_noise0(est_noise0), .flt_noise1(est_noise1), .flt_noise2(est_noise2),
    .cfg_wr(unit_wr[UNIT_MOMENTS]), .cfg_rd(unit_rd[UNIT_MOMENTS]), .cfg_addr(unit_addr[UNIT_MOMENTS]),
    .cfg_wdata(unit_wdata[UNIT_MOMENTS]),
    .cfg_rdata(cfg_rdata[UNIT_MOMENTS]),
    .mom_valid, .mom_gate, .mom, .mom_radial, .mom_last_gate, .mom_cut, .cut_radial
  );

  // framer
  logic        mom_fifo_valid, mom_fifo_commit, mom_fifo_discard, mom_fifo_ready;
  logic        ts_fifo_valid, ts_fifo_commit, ts_fifo_discard, ts_fifo_ready;
  logic [32:0] mom_fifo_data, ts_fifo_data;
  logic [11:0] mom_fifo_free, ts_fifo_free;

  framer frames (
    .clk(proc_clk), .rst(proc_rst), .cfg_rst(proc_cfg_rst),
    .mom_valid, .mom_gate, .mom, .mom_radial, .mom_last_gate,
    .gate_valid, .gate_tag, .gate_h, .gate_v, .gate_fit,
    .pulse_start, .pulse_info, .radial_drop, .radial_info, .mom_cut, .cut_radial, .restart,
    .mom_commit, .commit_radial, .overrun_valid, .overrun_radial, .overrun_ready,
    .mom_fifo_valid, .mom_fifo_data, .mom_fifo_commit, .mom_fifo_discard, .mom_fifo_ready, .mom_fifo_free,
    .ts_fifo_valid, .ts_fifo_data, .ts_fifo_commit, .ts_fifo_discard, .ts_fifo_ready, .ts_fifo_free,
    .cfg_wr(unit_wr[UNIT_FRAMER]), .cfg_rd(unit_rd[UNIT_FRAMER]), .cfg_addr(unit_addr[UNIT_FRAMER]),
    .cfg_wdata(unit_wdata[UNIT_FRAMER]),
    .cfg_rdata(cfg_rdata[UNIT_FRAMER])
  );

  // Ethernet, register link and alarms
  eth_top ethernet (
    .ctrl_clk, .ctrl_rst, .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_rx_rst_req(test_eth_rx_rst),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc(eth_rx_clk), .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n,
    .mom_fifo_valid, .mom_fifo_data, .mom_fifo_commit, .mom_fifo_discard, .mom_fifo_ready, .mom_fifo_free,
    .ts_fifo_valid, .ts_fifo_data, .ts_fifo_commit, .ts_fifo_discard, .ts_fifo_ready, .ts_fifo_free,
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_done, .rb_rdata, .rb_status,
    .alarm_push, .alarm_radial, .alarm_azimuth, .alarm_restart, .alarm_reason, .status, .status_ack,
    .alarm_ack, .alarm_ack_number, .radial_sent, .sent_radial, .reply_sent, .reply_left,
    .eth_blk_req(blk_req[BLK_ETH]), .eth_blk_write(blk_write), .eth_blk_addr(blk_addr),
    .eth_blk_wdata(blk_wdata), .eth_blk_done(blk_done[BLK_ETH]), .eth_blk_rdata(blk_rdata[BLK_ETH]),
    .eth_blk_status(blk_status[BLK_ETH])
  );

endmodule
