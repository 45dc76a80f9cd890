// Testbench of the moment estimator, driven from a command file
module tb_moments;
  import rsp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_rst = 1'b1;
  always #5 clk = !clk;

  logic         flt_valid = 1'b0;
  iq_t          flt_h, flt_v;
  logic [6:0]   flt_index;
  logic [10:0]  flt_gate;
  radial_info_t flt_radial;
  logic         flt_last_gate;
  logic         flt_drop = 1'b0;
  logic [5:0]   flt_order;
  logic         flt_bypass;
  logic [17:0]  flt_noise0, flt_noise1, flt_noise2;
  logic         cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata, cfg_rdata;
  logic         mom_valid, mom_last_gate;
  logic [10:0]  mom_gate;
  moments_t     mom;
  radial_info_t mom_radial;
  logic         mom_cut;
  radial_info_t cut_radial;

  moments dut (.*);

  int   commands, results, status;
  int   count, gap;
  logic [31:0] address, data;
  logic [35:0] h_word, v_word;
  logic [89:0] radial_word;
  logic [10:0] gate_word;
  logic [6:0]  index_word;
  logic [5:0]  order_word;
  logic        last_word, bypass_word;
  logic [17:0] noise0_word, noise1_word, noise2_word;
  string kind;

  // latency figures with +timing
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ($test$plusargs("timing")) begin
      if (flt_valid && flt_index == 7'd127) $display("gate end %0d", cycle);
      if (dut.handoff) $display("handoff %0d", cycle);
      if (mom_valid) $display("moments out %0d", cycle);
    end
  end

  // the cycle closes each line, for the runner's timing checks
  always @(posedge clk) begin
    if (mom_valid)
      $fdisplay(results, "M %03x %0d %023x %028x %0d", mom_gate, mom_last_gate, mom_radial, mom, cycle);
    if (mom_cut)
      $fdisplay(results, "K %023x %0d", cut_radial, cycle);
    if (flt_valid && flt_drop)
      $fdisplay(results, "D %0d", cycle);
    else if (flt_valid && flt_index == 7'd127)
      $fdisplay(results, "G %0d", cycle);
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", kind)) $fatal(1, "no +commands file");
    commands = $fopen(kind, "r");
    if (commands == 0) $fatal(1, "cannot open %s", kind);
    if (!$value$plusargs("results=%s", kind)) $fatal(1, "no +results file");
    results = $fopen(kind, "w");

    repeat (4) @(negedge clk);
    rst = 1'b0;
    cfg_rst = 1'b0;
    @(negedge clk);

    while (!$feof(commands)) begin
      status = $fscanf(commands, "%s", kind);
      if (status != 1) break;
      case (kind)
        "W": begin
          status = $fscanf(commands, "%h %h", address, data);
          cfg_wr = 1'b1; cfg_addr = address[7:0]; cfg_wdata = data;
          @(negedge clk);
          cfg_wr = 1'b0;
        end
        "R": begin
          status = $fscanf(commands, "%h", address);
          cfg_rd = 1'b1; cfg_addr = address[7:0];
          @(negedge clk);
          cfg_rd = 1'b0;
          $fdisplay(results, "R %02x %08x", address[7:0], cfg_rdata);
        end
        "S": begin
          status = $fscanf(commands, "%h %h %h %h %h %h %h %h", gate_word, last_word, order_word,
                           bypass_word, noise0_word, noise1_word, noise2_word, radial_word);
          flt_gate = gate_word; flt_last_gate = last_word; flt_order = order_word;
          flt_bypass = bypass_word; flt_noise0 = noise0_word; flt_noise1 = noise1_word;
          flt_noise2 = noise2_word; flt_radial = radial_word;
        end
        "B": begin
          status = $fscanf(commands, "%d %h %h %h", gap, index_word, h_word, v_word);
          if (gap > 0) idle(gap);
          flt_valid = 1'b1; flt_index = index_word; flt_h = h_word; flt_v = v_word;
          @(negedge clk);
          flt_valid = 1'b0;
        end
        // drop beat: index 127 and the last-gate flag, no samples
        "D": begin
          status = $fscanf(commands, "%d %h %h", gap, gate_word, radial_word);
          if (gap > 0) idle(gap);
          flt_valid = 1'b1; flt_drop = 1'b1; flt_index = 7'd127; flt_last_gate = 1'b1;
          flt_gate = gate_word; flt_radial = radial_word;
          flt_h = '{i: 18'h1ffff, q: 18'h20000}; flt_v = flt_h;
          @(negedge clk);
          flt_valid = 1'b0;
          flt_drop  = 1'b0;
        end
        "I": begin
          status = $fscanf(commands, "%d", count);
          idle(count);
        end
        "Q": begin
          status = $fscanf(commands, "%d", count);
          rst = 1'b1;
          idle(count);
          rst = 1'b0;
        end
        "C": begin
          status = $fscanf(commands, "%d", count);
          rst = 1'b1;
          cfg_rst = 1'b1;
          idle(count);
          rst = 1'b0;
          cfg_rst = 1'b0;
        end
        default: $fatal(1, "unknown command %s", kind);
      endcase
    end
    idle(2000);
    $fdisplay(results, "E");
    $fclose(results);
    $finish;
  end

endmodule
