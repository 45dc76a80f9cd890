// Frame FIFO cell as it was before the precomputed free count and ready
// (commit a9150b0), kept as the reference of the equivalence check
// Asynchronous FIFO that hands whole frames across. Words written since the
// last commit stay invisible to the reader until wr_commit, and wr_discard
// drops them; a discard in the same cycle as a commit wins. The published
// pointer walks to the commit point one word per cycle, because a Gray
// pointer that jumps is not safe to synchronize. A reset of either side
// flushes both, and neither side moves until both are out of reset. The
// memory holds DEPTH words not yet fetched and the read stages two more.
module cdc_frame_fifo_reference #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_commit,
  input  logic                  wr_discard,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  typedef logic [DEPTH_LOG2:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t b);
    return b ^ (b >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t g);
    ptr_t b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // either reset flushes both sides
  logic both_rst, wr_side_rst, rd_side_rst;
  assign both_rst = wr_rst | rd_rst;
  rst_sync wr_reset (.clk(wr_clk), .rst_in(both_rst), .rst_out(wr_side_rst));
  rst_sync rd_reset (.clk(rd_clk), .rst_in(both_rst), .rst_out(rd_side_rst));

  logic [WIDTH-1:0] mem [DEPTH];

  ptr_t wr_ptr, commit_ptr, publish_ptr, publish_gray, rd_gray_sync, rd_ptr_seen;
  ptr_t rd_ptr, rd_gray, wr_gray_sync, wr_ptr_seen;

  // write side

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_to_wr (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync)
  );

  // The converted far pointer is registered to keep the Gray decode off the
  // ready path; being one cycle late only makes the free count smaller.
  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) rd_ptr_seen <= '0;
    else             rd_ptr_seen <= from_gray(rd_gray_sync);
  // The free count and ready are registered from the pointer being stored,
  // so every user sees a flop. The far pointer they use is a cycle old,
  // which only understates the space.
  ptr_t wr_ptr_next;

  always_comb begin
    wr_ptr_next = wr_ptr;
    if (wr_discard)
      wr_ptr_next = commit_ptr;
    else if (wr_valid && wr_ready)
      wr_ptr_next = wr_ptr + 1'b1;
  end

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_free  <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_free  <= ptr_t'(DEPTH) - (wr_ptr_next - rd_ptr_seen);
      wr_ready <= (wr_ptr_next - rd_ptr_seen) != ptr_t'(DEPTH);
    end

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_side_rst)
    if (wr_side_rst) begin
      wr_ptr       <= '0;
      commit_ptr   <= '0;
      publish_ptr  <= '0;
      publish_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;

      if (wr_commit && !wr_discard)
        commit_ptr <= wr_ptr + ptr_t'(wr_valid && wr_ready);

      if (publish_ptr != commit_ptr) begin
        publish_ptr  <= publish_ptr + 1'b1;
        publish_gray <= to_gray(publish_ptr + 1'b1);
      end
    end

  // read side
  // Two stages: the block RAM's own output register, then a fabric flop,
  // because the RAM's clock-to-out is too slow to drive the user's logic.
  logic stage_valid, out_full, fetch, move;
  logic [WIDTH-1:0] stage_data;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_to_rd (
    .clk(rd_clk), .rst(rd_side_rst), .d(publish_gray), .q(wr_gray_sync)
  );

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) wr_ptr_seen <= '0;
    else             wr_ptr_seen <= from_gray(wr_gray_sync);

  assign move     = stage_valid && (!out_full || rd_ready);
  assign fetch    = (rd_ptr != wr_ptr_seen) && (!stage_valid || move);
  assign rd_valid = out_full;

  always_ff @(posedge rd_clk)
    if (fetch) stage_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk)
    if (move) rd_data <= stage_data;

  always_ff @(posedge rd_clk or posedge rd_side_rst)
    if (rd_side_rst) begin
      rd_ptr      <= '0;
      rd_gray     <= '0;
      stage_valid <= 1'b0;
      out_full    <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end

      if (fetch)
        stage_valid <= 1'b1;
      else if (move)
        stage_valid <= 1'b0;

      if (move)
        out_full <= 1'b1;
      else if (rd_ready)
        out_full <= 1'b0;
    end

endmodule
