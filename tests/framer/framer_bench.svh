// Clock, resets, every framer port and the instance, for the directed testbenches
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_rst = 1'b1;
  always #5 clk = !clk;

  logic         mom_valid = 1'b0, mom_last_gate = 1'b0;
  logic [10:0]  mom_gate = '0;
  moments_t     mom = '0;
  radial_info_t mom_radial = '0;
  logic         gate_valid = 1'b0;
  gate_tag_t    gate_tag = '0;
  iq_t          gate_h = '0, gate_v = '0;
  fit_t         gate_fit = '0;
  logic         pulse_start = 1'b0;
  pulse_info_t  pulse_info = '0;
  logic         radial_drop = 1'b0;
  radial_info_t radial_info = '0;
  logic         mom_cut = 1'b0;
  radial_info_t cut_radial = '0;
  logic [7:0]   restart;
  logic         mom_commit;
  logic [15:0]  commit_radial;
  logic         mom_fifo_valid, mom_fifo_commit, mom_fifo_discard;
  logic [32:0]  mom_fifo_data;
  logic         mom_fifo_ready = 1'b1;
  logic [11:0]  mom_fifo_free;
  logic         ts_fifo_valid, ts_fifo_commit, ts_fifo_discard;
  logic [32:0]  ts_fifo_data;
  logic         ts_fifo_ready = 1'b1;
  logic [11:0]  ts_fifo_free = 12'd2048;
  logic         overrun_valid, overrun_ready;
  logic [15:0]  overrun_radial;
  logic         cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0, cfg_rdata;

  framer dut (.*);
