// Pulse timer commits from a list, one result line per commit
module tb_commit_all;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // Lanes of their own timer share the clock, which is what the simulation
  // spends its time on. Lane l takes a contiguous share of the list.
  localparam int LANES = 8;
  localparam int COMMITS_MAX = 1 << 18;

  // {PRT_STAGGER, BLANK, GATES} on hex digit boundaries
  logic [39:0] commits [COMMITS_MAX];

  int   count, share, results;
  int   first [LANES], last [LANES], number [LANES];
  logic [LANES-1:0] finished;

  initial begin
    string path;
    if (!$value$plusargs("commits=%s", path)) $fatal(1, "no +commits");
    $readmemh(path, commits);
    if (!$value$plusargs("count=%d", count)) $fatal(1, "no +count");
    if (count < 1 || count > COMMITS_MAX) $fatal(1, "count %0d out of range", count);
    if (!$value$plusargs("results=%s", path)) $fatal(1, "no +results");
    results = $fopen(path, "w");
    if (results == 0) $fatal(1, "cannot open %s", path);

    share = (count + LANES - 1) / LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = lane * share < count ? lane * share : count;
      last[lane]  = (lane + 1) * share < count ? (lane + 1) * share : count;
    end

    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    commit_lane lane_timer (
      .clk, .rst, .results, .first(first[lane]), .last(last[lane]),
      .entry(commits[number[lane]]), .number(number[lane]), .finished(finished[lane]));
  end

  always @(posedge clk)
    if (!rst && &finished) begin
      $fwrite(results, "DONE %0d %0d\n", count, LANES);
      $fclose(results);
      $finish;
    end
endmodule

module commit_lane
  import rsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  int          results,
  input  int          first,
  input  int          last,
  input  logic [39:0] entry,
  output int          number,
  output logic        finished
);
  logic        cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0, cfg_rdata;
  logic [7:0]  grid_phase;
  logic        grid_tick, pulse_start, trig_out, blank_out, radial_open, open_toggle;
  pulse_info_t pulse_info;
  tick_tag_t   tick_tag;
  logic [7:0]  burst_start;
  logic [5:0]  burst_length;
  logic [15:0] radial, azimuth, open_radial, open_azimuth;

  pulse_timer dut (.*, .cfg_rst(rst), .encoder_azimuth(16'd0));

  localparam logic [7:0] STATUS = 8'h04, PRT_ADDR = 8'h08, PRT_DATA = 8'h0C;
  localparam logic [7:0] BLANK = 8'h10, GATES = 8'h14, PRT_STAGGER = 8'h34, PRT_COMMIT = 8'h38;

  // Cycles of one commit. The strobe is in cycle 4, so the table is written
  // at the end of cycle 21, and STATUS is read in cycles 21 and 22 to see
  // both sides of that edge.
  localparam int STROBE = 4;
  localparam int FIRST_READ = STROBE + 17;
  localparam int READS = 8;
  localparam int LAST = FIRST_READ + READS;

  int          phase = 0;
  logic        running = 1'b0;
  int unsigned done_count = 0, done_offset = 0;
  logic [16:0] computed_t2;
  logic [3:0]  terms;
  logic [1:0]  ratio;
  logic [31:0] reads [READS];

  assign finished = number >= last;

  // Accesses are set on the rising edge for the next cycle, and each edge
  // first records what the cycle that it ends has shown.
  always @(posedge clk)
    if (rst) number <= first;
    else if (number < last) begin
      if (running) begin
        // the commit's own terms in its last cycle
        if (dut.commit_done) begin
          done_count++;
          done_offset = phase - STROBE;
          computed_t2 = {dut.sum_carry, dut.commit_t2};
          terms       = {dut.class_fits, dut.t1_nonzero, dut.span_borrow == 2'd0, dut.commit_legal};
        end
        if (phase > FIRST_READ) reads[phase - FIRST_READ - 1] = cfg_rdata;
        if (phase == FIRST_READ + 1) ratio = dut.shadow.ratio;

        if (phase == LAST) begin
          $fwrite(results, "%0d %0d", number, entry[37:20]);
          for (int index = 0; index < READS; index++) $fwrite(results, " %0d", reads[index]);
          $fwrite(results, " %0d %0d %0d %0d %0d %0d %0d %0d\n", ratio, computed_t2, terms[3],
                  terms[2], terms[1], terms[0], done_count, done_offset);
          done_count = 0;
          number <= number + 1;
        end
        phase = phase == LAST ? 0 : phase + 1;
      end
      running <= 1'b1;

      cfg_wr    <= phase <= STROBE;
      cfg_rd    <= phase >= FIRST_READ && phase < LAST;
      cfg_wdata <= '0;
      case (phase)
        0: begin cfg_addr <= STATUS; cfg_wdata <= 32'd4; end
        1: begin cfg_addr <= BLANK; cfg_wdata <= {24'd0, entry[19:12]}; end
        2: begin cfg_addr <= GATES; cfg_wdata <= {21'd0, entry[10:0]}; end
        3: begin cfg_addr <= PRT_STAGGER; cfg_wdata <= {14'd0, entry[37:20]}; end
        STROBE: begin cfg_addr <= PRT_COMMIT; cfg_wdata <= 32'd1; end
        FIRST_READ, FIRST_READ + 1: cfg_addr <= STATUS;
        FIRST_READ + 2: cfg_addr <= PRT_ADDR;
        FIRST_READ + 3, FIRST_READ + 4: cfg_addr <= PRT_DATA;
        FIRST_READ + 5: cfg_addr <= PRT_STAGGER;
        FIRST_READ + 6: cfg_addr <= BLANK;
        FIRST_READ + 7: cfg_addr <= GATES;
        default: cfg_addr <= '0;
      endcase
    end else begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
    end
endmodule
