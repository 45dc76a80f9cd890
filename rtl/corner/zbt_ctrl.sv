// Pipelined ZBT SRAM controller for the corner turn. Every cycle it issues
// one write, one read or nothing, with writes first and one idle cycle
// whenever the bus direction changes. The command leaves through the output
// registers, write data follows two cycles later, and read data is taken by
// the input registers at the third proc_clk edge after its command, with the
// tag it was issued with.
module zbt_ctrl #(
  parameter int TAG_BITS = 9,
  parameter bit IO_CELLS = 1'b1
) (
  input  logic                proc_clk,
  input  logic                proc_rst,

  input  logic                wr_valid,
  input  logic [19:0]         wr_addr,
  input  logic [35:0]         wr_data,
  output logic                wr_ready,

  input  logic                rd_valid,
  input  logic [19:0]         rd_addr,
  input  logic [TAG_BITS-1:0] rd_tag,
  output logic                rd_ready,

  output logic                ret_valid,
  output logic [35:0]         ret_data,
  output logic [TAG_BITS-1:0] ret_tag,
  output logic                reads_pending,

  input  logic                sram_clk_phase,
  output logic                sram_clk,
  output logic [19:0]         sram_a,
  output logic [35:0]         sram_dq_o,
  output logic [35:0]         sram_dq_t,
  input  logic [35:0]         sram_dq_i,
  output logic [3:0]          sram_bw_n,
  output logic                sram_we_n,
  output logic                sram_ce_n,
  output logic                sram_adv_ld_n,
  output logic                sram_cke_n,
  output logic                sram_oe_n,
  output logic                sram_zz
);

  // forwarded clock, passed straight through out of context
  if (IO_CELLS) begin : clock_cell
    ODDRX1F sram_clk_out (
      .D0(1'b1), .D1(1'b0), .SCLK(sram_clk_phase), .RST(1'b0), .Q(sram_clk)
    );
  end else begin : clock_fabric
    assign sram_clk = sram_clk_phase;
  end

  // The part runs without bursts, byte masks, sleep or clock stops, and its
  // asynchronous OE stays low because CE alone decides who drives the bus.
  assign sram_bw_n     = 4'b0000;
  assign sram_adv_ld_n = 1'b0;
  assign sram_cke_n    = 1'b0;
  assign sram_oe_n     = 1'b0;
  assign sram_zz       = 1'b0;

  // stage 1 is the command on the pins, stage 3 the data phase
  logic                s1_write;
  logic                s1_read, s2_read, s3_read, s4_read;
  logic [TAG_BITS-1:0] s1_tag, s2_tag, s3_tag, s4_tag;
  logic [35:0]         s1_data, s2_data;

  // arbitration
  logic issue_write, issue_read;

  assign wr_ready    = !s1_read;
  assign rd_ready    = !wr_valid && !s1_write;
  assign issue_write = wr_valid && wr_ready;
  assign issue_read  = rd_valid && rd_ready;

  // output registers in the I/O cells
  // The pin registers reset synchronously. proc_clk stops at a clock fault
  // while sram_clk runs on, and an asynchronous reset would move a pin at any
  // point of the sram_clk period. The gate closes at least two proc_clk edges
  // after proc_rst is asserted, so the pins are idle before it does, and they
  // power up idle through GSR.
  logic [19:0] address;

  assign address = issue_write ? wr_addr : rd_addr;

  io_flop #(.IO_CELL(IO_CELLS), .PRESET(1'b1)) ce_out (
    .clk(proc_clk), .rst(proc_rst), .d(!(issue_write || issue_read)), .q(sram_ce_n)
  );

  io_flop #(.IO_CELL(IO_CELLS), .PRESET(1'b1)) we_out (
    .clk(proc_clk), .rst(proc_rst), .d(!issue_write), .q(sram_we_n)
  );

  for (genvar k = 0; k < 20; k++) begin : address_pin
    io_flop #(.IO_CELL(IO_CELLS)) out (
      .clk(proc_clk), .rst(proc_rst), .d(address[k]), .q(sram_a[k])
    );
  end

  // command pipeline
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      s1_write <= 1'b0;
      {s1_read, s2_read, s3_read, s4_read} <= '0;
    end else begin
      s1_write <= issue_write;
      s1_read  <= issue_read;
      s2_read  <= s1_read;
      s3_read  <= s2_read;
      s4_read  <= s3_read;
    end

  always_ff @(posedge proc_clk) begin
    s1_tag  <= rd_tag;
    s2_tag  <= s1_tag;
    s3_tag  <= s2_tag;
    s4_tag  <= s3_tag;
    s1_data <= wr_data;
    s2_data <= s1_data;
  end

  // Write flags for the pin enables
  // Each group of four neighbouring data pins has its own stage-1 write flag
  // and each pin its own stage-2 flag, all kept apart in synthesis, so that
  // the route from the controller to the top edge is split over two
  // cycles. One shared flag fanned out along the whole edge and took 10.1
  // to 11.3 ns of route to the far pins on some seeds.
  logic [8:0] write_group;

  for (genvar g = 0; g < 9; g++) begin : pin_group
    (* keep *)
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) write_group[g] <= 1'b0;
      else          write_group[g] <= issue_write;
  end

  // write data and its enable in the I/O cells, one flop per pin
  for (genvar k = 0; k < 36; k++) begin : data_pin
    logic drive;

    (* keep *)
    always_ff @(posedge proc_clk or posedge proc_rst)
      if (proc_rst) drive <= 1'b0;
      else          drive <= write_group[k / 4];

    io_flop #(.IO_CELL(IO_CELLS), .PRESET(1'b1)) tristate (
      .clk(proc_clk), .rst(proc_rst), .d(!drive), .q(sram_dq_t[k])
    );

    io_flop #(.IO_CELL(IO_CELLS)) out (
      .clk(proc_clk), .rst(proc_rst), .d(s2_data[k]), .q(sram_dq_o[k])
    );

    // read capture at the third edge
    io_flop #(.IO_CELL(IO_CELLS), .INPUT(1'b1)) in (
      .clk(proc_clk), .rst(proc_rst), .d(sram_dq_i[k]), .q(ret_data[k])
    );
  end

  assign ret_valid = s4_read;
  assign ret_tag   = s4_tag;

  // a read captured at this edge no longer counts
  assign reads_pending = s1_read || s2_read || s3_read;

endmodule
