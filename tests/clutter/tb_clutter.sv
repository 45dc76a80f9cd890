// Clutter filter testbench: plays a command file and logs every output beat
`timescale 1ns / 1ps
module tb_clutter;
  import rsp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic         vec_valid = 1'b0, vec_ready;
  iq_t          vec_h, vec_v;
  logic [6:0]   vec_index;
  logic [10:0]  vec_gate;
  radial_info_t vec_radial;
  logic         vec_last_gate;

  logic         flt_valid;
  iq_t          flt_h, flt_v;
  logic [6:0]   flt_index;
  logic [10:0]  flt_gate;
  radial_info_t flt_radial;
  logic         flt_last_gate, flt_drop, flt_bypass;
  logic [5:0]   flt_order;
  logic [17:0]  flt_noise0, flt_noise1, flt_noise2;
  logic         tables_loading;

  logic         cfg_wr = 1'b0, cfg_rd = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0, cfg_rdata;

  clutter_filter dut (.*);

  string  case_path, out_path;
  int     case_file, out_file;
  longint cycle = 0, last_beat_cycle = 0;
  int     beats_seen = 0, beats_in = 0, collisions = 0;
  int     stall_percent = 25;

  // dwell setting of the gates that follow a P command
  ratio_t      dwell_ratio = RATIO_UNIFORM;
  logic [15:0] dwell_t1 = '0;
  logic [7:0]  dwell_missing = '0;

  always @(posedge clk) cycle <= cycle + 1;

  // output log
  always @(posedge clk)
    if (!rst && flt_valid) begin
      $fdisplay(out_file, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h",
                cycle, flt_gate, flt_index, flt_order, flt_bypass, flt_last_gate, flt_drop,
                $signed(flt_noise0), $signed(flt_noise1), $signed(flt_noise2),
                flt_h.i, flt_h.q, flt_v.i, flt_v.q, flt_radial);
      beats_seen      <= beats_seen + 1;
      last_beat_cycle <= cycle;
    end

  // every edge of tables_loading, reset included, and every register write
  logic loading_seen = 1'b0;

  always @(posedge clk) begin
    loading_seen <= tables_loading;
    if (tables_loading !== loading_seen) $fdisplay(out_file, "L %0d %0d", cycle, tables_loading);
    if (cfg_wr && !rst) $fdisplay(out_file, "W %0d %h", cycle, cfg_addr);
  end

  // A host write that reaches the map write port in the cycle a lookup reads the same word
  always @(posedge clk)
    if (dut.u_map.state == 4'd5 && dut.u_map.write_late && dut.u_map.write_late_addr == dut.u_map.read_addr) begin
      collisions <= collisions + 1;
      $fdisplay(out_file, "COLLISION %0d %0d", cycle, dut.u_map.read_addr);
    end

  always @(posedge clk)
    if (vec_valid && vec_ready) begin
      if (vec_index == 0) $fdisplay(out_file, "A %0d %0d", cycle, vec_gate);
      beats_in <= beats_in + 1;
    end

  // Stimulus changes on the falling edge, so it never races the DUT's rising edge
  task automatic host_write(input logic [7:0] offset, input logic [31:0] data);
    @(negedge clk);
    cfg_addr  = offset;
    cfg_wdata = data;
    cfg_wr    = 1'b1;
    @(negedge clk);
    cfg_wr = 1'b0;
  endtask

  task automatic host_read(input logic [7:0] offset);
    @(negedge clk);
    cfg_addr = offset;
    cfg_rd   = 1'b1;
    @(negedge clk);
    cfg_rd = 1'b0;
    $fdisplay(out_file, "R %0h %0h", offset, cfg_rdata);
  endtask

  // Waits for the number of output beats that the model expects so far. A
  // unit that sends fewer is logged and the run goes on, so the comparison
  // still sees everything after it.
  task automatic wait_beats(input int target);
    longint since = cycle;
    while (beats_seen < target && cycle - since < 60000) @(posedge clk);
    if (beats_seen < target) $fdisplay(out_file, "STALL %0d %0d %0d", cycle, beats_seen, target);
    repeat (4) @(posedge clk);
  endtask

  task automatic send_gate(input int gate, input int radial, input int first, input int last, input int last_gate);
    int   hi, hq, vi, vq;
    logic taken;
    for (int n = 0; n < 128; n++) begin
      void'($fscanf(case_file, "%d %d %d %d", hi, hq, vi, vq));
      while ($urandom_range(99) < stall_percent) begin
        @(negedge clk);
        vec_valid = 1'b0;
      end
      do begin
        @(negedge clk);
        vec_valid                = 1'b1;
        vec_h                    = '{i: 18'(hi), q: 18'(hq)};
        vec_v                    = '{i: 18'(vi), q: 18'(vq)};
        vec_index                = 7'(n);
        vec_gate                 = 11'(gate);
        vec_radial               = '0;
        vec_radial.ratio         = dwell_ratio;
        vec_radial.t1            = dwell_t1;
        vec_radial.radial        = 16'(radial);
        vec_radial.azimuth_first = 16'(first);
        vec_radial.azimuth_last  = 16'(last);
        vec_radial.gates         = 11'd1840;
        vec_radial.missing_fits  = dwell_missing;
        vec_last_gate            = last_gate[0];
        taken                    = vec_ready;
      end while (!taken);
    end
    @(negedge clk);
    vec_valid = 1'b0;
  endtask

  // Fires the staged map write during the lookup's span cycle, so the write
  // reaches the map banks, three cycles after its strobe, in the same cycle
  // as the read of that word
  task automatic colliding_write(input logic [7:0] offset, input logic [31:0] data);
    do @(negedge clk); while (dut.u_map.state != 4'd3);
    cfg_addr  = offset;
    cfg_wdata = data;
    cfg_wr    = 1'b1;
    @(negedge clk);
    cfg_wr = 1'b0;
  endtask

  // a write that lands once the gate being sent has given the given number of beats
  task automatic write_at_beat(input int beat, input logic [7:0] offset, input logic [31:0] data);
    int start = beats_in;
    while (beats_in - start < beat) @(negedge clk);
    host_write(offset, data);
  endtask

  // Reads TABLE_LOAD every four cycles until the check running bit is clear
  // and logs that read. The T line gives the cycle of that read, of the read
  // before it (-1 for none) and the number of reads.
  task automatic poll_check();
    logic [31:0] value;
    longint      since = cycle, at = -1, previous = -1;
    int          reads = 0;
    do begin
      if (reads > 0) begin
        previous = at;
        repeat (2) @(negedge clk);
      end
      @(negedge clk);
      at       = cycle;
      cfg_addr = 8'h38;
      cfg_rd   = 1'b1;
      @(negedge clk);
      cfg_rd = 1'b0;
      value  = cfg_rdata;
      reads++;
    end while (value[5] && cycle - since < 400000);
    if (value[5]) $fdisplay(out_file, "STALL %0d check still running", cycle);
    $fdisplay(out_file, "T %0d %0d %0d", at, previous, reads);
    $fdisplay(out_file, "R 38 %0h", value);
  endtask

  // A write that lands once the gate just sent in has given the given number
  // of output beats, and a delay after that. It gives up after 60,000 cycles
  // and logs a stall, so a unit that never sends them still ends the run.
  task automatic write_at_output(input int beat, input int delay, input logic [7:0] offset,
                                 input logic [31:0] data);
    int     start = beats_seen;
    longint since = cycle;
    while (beats_seen - start < beat && cycle - since < 60000) @(negedge clk);
    if (beats_seen - start < beat) $fdisplay(out_file, "STALL %0d %0d %0d", cycle, beats_seen, start + beat);
    repeat (delay) @(negedge clk);
    host_write(offset, data);
  endtask

  initial begin
    string command;
    int    offset, data, gate, radial, first, last, last_gate, code, target, beat, delay;
    int    ratio, t1, missing, seed, cycles;
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case file");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "no +out file");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("stall=%d", stall_percent)) ;
    case_file = $fopen(case_path, "r");
    out_file  = $fopen(out_path, "w");
    if (case_file == 0 || out_file == 0) $fatal(1, "cannot open %s or %s", case_path, out_path);

    repeat (5) @(negedge clk);
    rst = 1'b0;

    while (!$feof(case_file)) begin
      code = $fscanf(case_file, "%s", command);
      if (code != 1) break;
      case (command)
        "#": void'($fgets(command, case_file));
        "W": begin
          void'($fscanf(case_file, "%h %h", offset, data));
          host_write(8'(offset), data);
        end
        "R": begin
          void'($fscanf(case_file, "%h", offset));
          host_read(8'(offset));
        end
        "P": begin
          void'($fscanf(case_file, "%d %d %d", ratio, t1, missing));
          dwell_ratio   = ratio_t'(ratio);
          dwell_t1      = 16'(t1);
          dwell_missing = 8'(missing);
        end
        "Q": begin
          void'($fscanf(case_file, "%d", target));
          wait_beats(target);
        end
        "D": begin
          void'($fscanf(case_file, "%d", cycles));
          repeat (cycles) @(negedge clk);
        end
        "T": poll_check();
        "X": begin
          @(negedge clk);
          rst = 1'b1;
          repeat (3) @(negedge clk);
          $fdisplay(out_file, "X %0d", cycle);
          rst = 1'b0;
        end
        "C": begin
          void'($fscanf(case_file, "%h %h", offset, data));
          void'($fscanf(case_file, "%s %d %d %d %d %d", command, gate, radial, first, last, last_gate));
          fork
            colliding_write(8'(offset), data);
            send_gate(gate, radial, first, last, last_gate);
          join
        end
        "O": begin
          void'($fscanf(case_file, "%d %h %h", beat, offset, data));
          void'($fscanf(case_file, "%s %d %d %d %d %d", command, gate, radial, first, last, last_gate));
          fork
            write_at_beat(beat, 8'(offset), data);
            send_gate(gate, radial, first, last, last_gate);
          join
        end
        "G": begin
          void'($fscanf(case_file, "%d %d %d %d %d", gate, radial, first, last, last_gate));
          send_gate(gate, radial, first, last, last_gate);
        end
        "S": begin
          void'($fscanf(case_file, "%d %d %h %h", beat, delay, offset, data));
          void'($fscanf(case_file, "%s %d %d %d %d %d", command, gate, radial, first, last, last_gate));
          send_gate(gate, radial, first, last, last_gate);
          write_at_output(beat, delay, 8'(offset), data);
        end
        default: $fatal(1, "unknown command %s", command);
      endcase
    end
    // a beat that the model does not expect must still show up in the log
    repeat (30000) @(posedge clk);
    $fdisplay(out_file, "END %0d %0d", cycle, collisions);
    $fclose(out_file);
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "time-out");
  end

  // A gate takes under 11,000 cycles and a table check is waited for by
  // polling, so a unit with no beat in or out and no register access for
  // 100,000 cycles has hung.
  int idle = 0;

  always @(posedge clk) begin
    if ((vec_valid && vec_ready) || flt_valid || cfg_wr || cfg_rd) idle <= 0;
    else                                                           idle <= idle + 1;
    if (idle > 100000) $fatal(1, "time-out, no beat for 100,000 cycles");
  end

endmodule
