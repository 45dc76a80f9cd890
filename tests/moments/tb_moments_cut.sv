// Moment estimator: a radial's last gate dropped for coming too soon
module tb_moments_cut;
  import rsp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_rst = 1'b1;
  always #5 clk = !clk;

  logic         flt_valid = 1'b0;
  iq_t          flt_h = '0, flt_v = '0;
  logic [6:0]   flt_index = '0;
  logic [10:0]  flt_gate = '0;
  radial_info_t flt_radial = '0;
  logic         flt_last_gate = 1'b0;
  logic         flt_drop = 1'b0;
  logic [5:0]   flt_order = '0;
  logic         flt_bypass = 1'b0;
  logic [17:0]  flt_noise0 = '0, flt_noise1 = '0, flt_noise2 = '0;
  logic         cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0, cfg_rdata;
  logic         mom_valid, mom_last_gate;
  logic [10:0]  mom_gate;
  moments_t     mom;
  radial_info_t mom_radial;
  logic         mom_cut;
  radial_info_t cut_radial;

  moments dut (.*);

  `include "tally.svh"

  // outputs
  typedef struct {
    int radial;
    int gate;
    bit last;
  } gate_out_t;

  gate_out_t    outputs [$];
  radial_info_t cuts [$];

  always @(posedge clk)
    if (!rst) begin
      if (mom_valid) outputs.push_back('{int'(mom_radial.radial), int'(mom_gate), mom_last_gate});
      if (mom_cut) cuts.push_back(cut_radial);
    end

  function automatic string output_list();
    string text = "";
    foreach (outputs[i])
      text = {text, $sformatf(" (radial %0d gate %0d last %0d)", outputs[i].radial, outputs[i].gate,
                              outputs[i].last)};
    foreach (cuts[i]) text = {text, $sformatf(" (cut radial %0d)", cuts[i].radial)};
    return text == "" ? " none" : text;
  endfunction

  function automatic radial_info_t info(int radial, int gates);
    return '{ratio: RATIO_UNIFORM, t1: 16'd1844, reason: 4'd0, radial: 16'(radial),
             azimuth_first: 16'(radial * 5), azimuth_last: 16'(radial * 5 + 2),
             gates: 11'(gates), missing_fits: 8'd1, invalid: 1'b0};
  endfunction

  // the unit's own cut carries the dropped gate's radial with reason 2
  function automatic radial_info_t overrun_cut(int radial, int gates);
    radial_info_t cut = info(radial, gates);
    cut.reason = INVALID_OVERRUN;
    return cut;
  endfunction

  // 128 beats of one gate, one per cycle, with a small signal
  task automatic gate(int radial, int gates, int number);
    for (int p = 0; p < PULSES; p++) begin
      @(negedge clk);
      flt_valid     = 1'b1;
      flt_index     = 7'(p);
      flt_h         = '{i: 18'(100 + p), q: 18'(50 - p)};
      flt_v         = '{i: 18'(90 + p), q: 18'(40 - p)};
      flt_gate      = 11'(number);
      flt_radial    = info(radial, gates);
      flt_last_gate = number == gates - 1;
    end
    @(negedge clk);
    flt_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (3000) @(negedge clk);
  endtask

  int last_flags;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cfg_rst = 1'b0;
    repeat (2) @(negedge clk);

    // radial 1 of two gates: gate 1 ends while gate 0 is still in the lag
    // pass, so it is dropped and gate 0 carries the last flag
    gate(1, 2, 0);
    gate(1, 2, 1);
    settle();
    last_flags = 0;
    foreach (outputs[i]) last_flags += int'(outputs[i].last);
    expect_that(outputs.size() == 1 && outputs[0].radial == 1 && outputs[0].gate == 0 && outputs[0].last
                && cuts.size() == 0,
      $sformatf("dropped last gate of radial 1 moves its flag to gate 0:%s", output_list()));

    // radial 2 of one gate, then radial 3 of one gate too soon after it:
    // radial 3 has no gate left, so mom_cut asks for its invalid-radial message
    outputs.delete();
    cuts.delete();
    gate(2, 1, 0);
    gate(3, 1, 0);
    settle();
    expect_that(outputs.size() == 1 && outputs[0].radial == 2 && outputs[0].last,
      $sformatf("radial 2 leaves whole:%s", output_list()));
    expect_that(cuts.size() == 1 && cuts[0] == overrun_cut(3, 1),
      $sformatf("one mom_cut with the radial information of radial 3 and reason 2:%s", output_list()));

    // a dropped gate that is not the last changes nothing else
    outputs.delete();
    cuts.delete();
    gate(4, 3, 0);
    gate(4, 3, 1);
    repeat (600) @(negedge clk);
    gate(4, 3, 2);
    settle();
    expect_that(outputs.size() == 2 && outputs[0].gate == 0 && !outputs[0].last && outputs[1].gate == 2
                && outputs[1].last && cuts.size() == 0,
      $sformatf("dropped middle gate of radial 4 leaves gates 0 and 2:%s", output_list()));

    finish();
  end

  initial watchdog(5ms);

endmodule
