// Framer with its two proc_clk queues, for out-of-context timing of the write side
module framer_queues
  import rsp_pkg::*;
(
  input  logic         proc_clk,
  input  logic         proc_rst,
  input  logic         cfg_rst,

  input  logic         mom_valid,
  input  logic [10:0]  mom_gate,
  input  moments_t     mom,
  input  radial_info_t mom_radial,
  input  logic         mom_last_gate,
  input  logic         gate_valid,
  input  gate_tag_t    gate_tag,
  input  iq_t          gate_h,
  input  iq_t          gate_v,
  input  fit_t         gate_fit,
  input  logic         pulse_start,
  input  pulse_info_t  pulse_info,
  input  logic         radial_drop,
  input  radial_info_t radial_info,
  input  logic         mom_cut,
  input  radial_info_t cut_radial,
  input  logic [7:0]   restart,
  output logic         mom_commit,
  output logic [15:0]  commit_radial,
  output logic         overrun_valid,
  output logic [15:0]  overrun_radial,
  input  logic         overrun_ready,

  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         eth_tx_clk,
  input  logic         eth_tx_rst,
  output logic [1:0]   queue_valid,
  output logic [32:0]  queue_data [2],
  input  logic [1:0]   queue_ready
);

  logic [1:0]  fifo_valid, fifo_commit, fifo_discard, fifo_ready;
  logic [32:0] fifo_data [2];
  logic [11:0] fifo_free [2];

  framer frames (
    .clk(proc_clk), .rst(proc_rst), .cfg_rst,
    .mom_valid, .mom_gate, .mom, .mom_radial, .mom_last_gate,
    .gate_valid, .gate_tag, .gate_h, .gate_v, .gate_fit,
    .pulse_start, .pulse_info, .radial_drop, .radial_info, .mom_cut, .cut_radial, .restart,
    .mom_commit, .commit_radial, .overrun_valid, .overrun_radial, .overrun_ready,
    .mom_fifo_valid(fifo_valid[0]), .mom_fifo_data(fifo_data[0]), .mom_fifo_commit(fifo_commit[0]),
    .mom_fifo_discard(fifo_discard[0]), .mom_fifo_ready(fifo_ready[0]), .mom_fifo_free(fifo_free[0]),
    .ts_fifo_valid(fifo_valid[1]), .ts_fifo_data(fifo_data[1]), .ts_fifo_commit(fifo_commit[1]),
    .ts_fifo_discard(fifo_discard[1]), .ts_fifo_ready(fifo_ready[1]), .ts_fifo_free(fifo_free[1]),
    .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  // moments queue, then time-series queue, as in eth_top
  for (genvar q = 0; q < 2; q++) begin : g_queue
    cdc_frame_fifo #(.WIDTH(33), .DEPTH_LOG2(11)) queue (
      .wr_clk(proc_clk), .wr_rst(proc_rst), .wr_valid(fifo_valid[q]), .wr_data(fifo_data[q]),
      .wr_commit(fifo_commit[q]), .wr_discard(fifo_discard[q]), .wr_ready(fifo_ready[q]),
      .wr_free(fifo_free[q]),
      .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_valid(queue_valid[q]),
      .rd_data(queue_data[q]), .rd_ready(queue_ready[q])
    );
  end

endmodule
