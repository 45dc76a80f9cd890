// Register bus decode. One access at a time from the link engine goes to
// the ctrl block or the proc unit selected by the address map, and its answer
// comes back as one rb_done strobe. A block or proc unit that has not answered
// within 1 ms completes the access with RB_DOMAIN_DOWN and is marked stale, so
// every later access to it also completes at once with RB_DOMAIN_DOWN until
// its late answer arrives and is dropped. Each proc unit has its own flag.
module regbus
  import rsp_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int TIMEOUT = BUS_TIMEOUT
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          rb_req,
  input  logic                          rb_write,
  input  logic [15:0]                   rb_addr,
  input  logic [31:0]                   rb_wdata,
  output logic                          rb_done,
  output logic [31:0]                   rb_rdata,
  output rb_status_t                    rb_status,

  output logic [CTRL_BLOCKS-1:0]        blk_req,
  output logic                          blk_write,
  output logic [7:0]                    blk_addr,
  output logic [31:0]                   blk_wdata,
  input  logic [CTRL_BLOCKS-1:0]        blk_done,
  input  logic [CTRL_BLOCKS-1:0][31:0]  blk_rdata,
  input  logic [CTRL_BLOCKS-1:0][1:0]   blk_status,

  output logic                          pb_req,
  output logic [2:0]                    pb_unit,
  input  logic                          pb_done,
  input  logic [31:0]                   pb_rdata,
  input  logic [1:0]                    pb_status
);

  // Stale flags: one per ctrl block, then one per proc unit. The bridge
  // carries one access at a time, so after a proc time-out it still owes
  // the late answer, and the next proc access waits for it.
  localparam int TARGETS = CTRL_BLOCKS + PROC_UNITS;

  // address decode
  logic       mapped, proc;
  logic [3:0] decoded;
  always_comb begin
    mapped  = 1'b0;
    proc    = 1'b0;
    decoded = '0;
    if (rb_addr[15:12] == 4'h0 && int'(rb_addr[11:8]) < CTRL_BLOCKS) begin
      mapped  = 1'b1;
      decoded = {1'b0, rb_addr[10:8]};
    end else if (rb_addr[15:12] == 4'h1 && int'(rb_addr[11:8]) < PROC_UNITS) begin
      mapped  = 1'b1;
      proc    = 1'b1;
      decoded = 4'(CTRL_BLOCKS) + {1'b0, rb_addr[10:8]};
    end
  end

  logic                busy, sent, to_bridge;
  logic [3:0]          target;
  logic [2:0]          target_block;
  logic [TARGETS-1:0]  stale;
  logic                owed, jammed;
  logic [3:0]          owed_target;
  logic [$clog2(TIMEOUT+1)-1:0] waited;

  assign target_block = target[2:0];

  // answer of the access in progress
  logic       answered;
  logic [1:0] answer_status;
  assign answered      = busy && sent && (to_bridge ? pb_done && !owed : blk_done[target_block]);
  assign answer_status = to_bridge ? pb_status : blk_status[target_block];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      sent        <= 1'b0;
      to_bridge   <= 1'b0;
      target      <= '0;
      stale       <= '0;
      owed        <= 1'b0;
      jammed      <= 1'b0;
      owed_target <= '0;
      waited      <= '0;
      blk_req     <= '0;
      pb_req      <= 1'b0;
      rb_done     <= 1'b0;
      rb_status   <= RB_OK;
    end else begin
      blk_req <= '0;
      pb_req  <= 1'b0;
      rb_done <= 1'b0;

      // late answers clear their own stale flag and are dropped
      for (int t = 0; t < CTRL_BLOCKS; t++)
        if (blk_done[t] && !(busy && !to_bridge && int'(target_block) == t))
          stale[t] <= 1'b0;

      if (pb_done && owed) begin
        owed               <= 1'b0;
        jammed             <= 1'b0;
        stale[owed_target] <= 1'b0;
      end

      if (!busy) begin
        if (rb_req) begin
          if (!mapped) begin
            rb_done   <= 1'b1;
            rb_status <= RB_NO_REGISTER;
          end else if (stale[decoded] || (proc && jammed)) begin
            rb_done   <= 1'b1;
            rb_status <= RB_DOMAIN_DOWN;
          end else begin
            busy      <= 1'b1;
            to_bridge <= proc;
            target    <= decoded;
            waited    <= '0;
            sent      <= !proc || !owed;
            if (!proc)      blk_req[decoded[2:0]] <= 1'b1;
            else if (!owed) pb_req <= 1'b1;
          end
        end
      end else if (answered) begin
        busy      <= 1'b0;
        rb_done   <= 1'b1;
        rb_status <= rb_status_t'(answer_status);
      end else if (int'(waited) == TIMEOUT - 1) begin
        // An access still waiting for the bridge never reached its unit, so
        // it marks no unit stale. Every proc access then answers at once
        // until the bridge has its late answer back.
        busy      <= 1'b0;
        rb_done   <= 1'b1;
        rb_status <= RB_DOMAIN_DOWN;
        if (!sent) begin
          jammed <= 1'b1;
        end else begin
          stale[target] <= 1'b1;
          if (to_bridge) begin
            owed        <= 1'b1;
            owed_target <= target;
          end
        end
      end else begin
        waited <= waited + 1'b1;
        if (!sent && !owed) begin
          sent   <= 1'b1;
          pb_req <= 1'b1;
        end
      end
    end

  // request fields and read data
  always_ff @(posedge clk)
    if (!busy && rb_req) begin
      blk_write <= rb_write;
      blk_addr  <= rb_addr[7:0];
      blk_wdata <= rb_wdata;
      pb_unit   <= rb_addr[10:8];
    end

  always_ff @(posedge clk)
    if (answered && rb_status_t'(answer_status) == RB_OK && !blk_write)
      rb_rdata <= to_bridge ? pb_rdata : blk_rdata[target_block];
    else if (!busy && rb_req)
      rb_rdata <= '0;

endmodule
