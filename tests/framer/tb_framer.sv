// Testbench of the framer, driven from a command file, with FIFO sinks
module tb_framer;
  import rsp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_rst = 1'b1;
  always #5 clk = !clk;

  logic         mom_valid = 1'b0, mom_last_gate;
  logic [10:0]  mom_gate;
  moments_t     mom;
  radial_info_t mom_radial;
  logic         gate_valid = 1'b0;
  gate_tag_t    gate_tag;
  iq_t          gate_h, gate_v;
  fit_t         gate_fit;
  logic         pulse_start = 1'b0;
  pulse_info_t  pulse_info;
  logic         radial_drop = 1'b0;
  radial_info_t radial_info;
  logic         mom_cut = 1'b0;
  radial_info_t cut_radial = '0;
  // a restart number that is not zero, so that its header bytes are checked
  logic [7:0]   restart = 8'h5A;
  logic         mom_commit;
  logic [15:0]  commit_radial;
  logic         mom_fifo_valid, mom_fifo_commit, mom_fifo_discard;
  logic [32:0]  mom_fifo_data;
  logic         mom_fifo_ready = 1'b1;
  logic [11:0]  mom_fifo_free = 12'd2048;
  logic         ts_fifo_valid, ts_fifo_commit, ts_fifo_discard;
  logic [32:0]  ts_fifo_data;
  logic         ts_fifo_ready = 1'b1;
  logic [11:0]  ts_fifo_free;
  logic         overrun_valid, overrun_ready = 1'b1;
  logic [15:0]  overrun_radial;
  logic         cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata, cfg_rdata;

  framer dut (.*);

  int results;

  // FIFO sinks: words wait for commit, discard or a reset drops them
  task automatic sink(input string name, input logic valid, input logic ready, input logic [32:0] data,
                      input logic commit, input logic discard, input logic [11:0] free,
                      ref logic [32:0] words [$]);
    string line;
    if (rst) begin
      words.delete();
      return;
    end
    if (valid && ready) begin
      if (words.size() == 0 && free < 12'(1 + (data[15:0] + 3) / 4))
        $fdisplay(results, "SPACE %s %0d %0d", name, free, data[15:0]);
      words.push_back(data);
    end
    if (commit) begin
      line = name;
      foreach (words[k]) line = {line, $sformatf(" %09x", words[k])};
      $fdisplay(results, "%s", line);
      words.delete();
    end
    if (discard) begin
      $fdisplay(results, "DISCARD %s %0d", name, words.size());
      words.delete();
    end
  endtask

  logic [32:0] mom_words [$];
  logic [32:0] ts_words [$];

  // Time-series FIFO room. F sets the room of the empty FIFO, every word
  // written since the last commit or discard takes one, and a committed
  // frame leaves at once. The free count follows the writes by one edge,
  // as that of cdc_frame_fifo does.
  int ts_capacity = 2048, ts_pending = 0;

  assign ts_fifo_free = 12'(ts_capacity > ts_pending ? ts_capacity - ts_pending : 0);

  always @(posedge clk)
    if (rst || ts_fifo_commit || ts_fifo_discard) ts_pending <= 0;
    else if (ts_fifo_valid && ts_fifo_ready)      ts_pending <= ts_pending + 1;

  // no word into a full FIFO, unless its frame is discarded with it
  always @(posedge clk)
    if (!rst && ts_fifo_valid && ts_fifo_free == 0 && !ts_fifo_discard)
      $fdisplay(results, "OVERFLOW TF room %0d words %0d", ts_capacity, ts_pending);

  // radials handed to the supervisor for an overrun alarm
  always @(posedge clk)
    if (!rst && overrun_valid === 1'b1 && overrun_ready)
      $fdisplay(results, "OVERRUN %0d", overrun_radial);

  always @(posedge clk) begin
    sink("MF", mom_fifo_valid, mom_fifo_ready, mom_fifo_data, mom_fifo_commit, mom_fifo_discard,
         mom_fifo_free, mom_words);
    sink("TF", ts_fifo_valid, ts_fifo_ready, ts_fifo_data, ts_fifo_commit, ts_fifo_discard,
         ts_fifo_free, ts_words);
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  string        kind, which;
  int           commands, status, count;
  logic [31:0]  address, data;
  logic [127:0] word_a, word_b, word_c, word_d;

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
        "P": begin
          status = $fscanf(commands, "%h", word_a);
          pulse_start = 1'b1; pulse_info = word_a[$bits(pulse_info_t)-1:0];
          @(negedge clk);
          pulse_start = 1'b0;
        end
        "G": begin
          status = $fscanf(commands, "%h %h %h", word_a, word_b, word_c);
          gate_valid = 1'b1; gate_tag = word_a[$bits(gate_tag_t)-1:0];
          {gate_h, gate_v} = word_b[71:0]; gate_fit = word_c[$bits(fit_t)-1:0];
          @(negedge clk);
          gate_valid = 1'b0;
        end
        "M": begin
          status = $fscanf(commands, "%h %h %h %h", word_a, word_b, word_c, word_d);
          mom_valid = 1'b1; mom_gate = word_a[10:0]; mom_last_gate = word_b[0];
          mom = word_c[$bits(moments_t)-1:0]; mom_radial = word_d[$bits(radial_info_t)-1:0];
          @(negedge clk);
          mom_valid = 1'b0;
        end
        "D": begin
          status = $fscanf(commands, "%h", word_a);
          radial_drop = 1'b1; radial_info = word_a[$bits(radial_info_t)-1:0];
          @(negedge clk);
          radial_drop = 1'b0;
        end
        "K": begin
          status = $fscanf(commands, "%h", word_a);
          mom_cut = 1'b1; cut_radial = word_a[$bits(radial_info_t)-1:0];
          @(negedge clk);
          mom_cut = 1'b0;
        end
        "F": begin
          status = $fscanf(commands, "%s %d", which, count);
          if (which == "m") mom_fifo_free = 12'(count);
          else              ts_capacity = count;
        end
        "Y": begin
          status = $fscanf(commands, "%s %d", which, count);
          if (which == "m") mom_fifo_ready = count[0];
          else              ts_fifo_ready = count[0];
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
    idle(3000);
    $fdisplay(results, "E");
    $fclose(results);
    $finish;
  end

endmodule
