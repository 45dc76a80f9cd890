// Frame and access log of the host model, bound into each tree's testbench
/* verilator lint_off DECLFILENAME */
module compat_probe (
  input logic        access_pending,
  input int          access_client,
  input bit          access_write,
  input logic [15:0] access_address,
  input logic [31:0] access_data,
  input logic [7:0]  access_status,
  input logic [31:0] access_rdata
);

  // Every line is flushed at once, because the testbench's call of the chain
  // model writes to the same log and would land inside a buffered line.

  // every frame the board sends, as the PHY model captured it
  always @(phy.frames_seen) if (phy.frames_seen > 0) begin
    automatic string text = "";
    for (int k = 0; k < phy.frame_length; k++) text = {text, $sformatf("%02x", phy.frame[k])};
    $display("compat frame %0t %0d %0d %s", $realtime, phy.frame_good, phy.frame_length, text == "" ? "-" : text);
    $fflush();
  end

  // every completed register access
  // The level is followed, because a falling edge of this port never fired
  // in the simulator's build of the testbench.
  bit busy = 1'b0;

  always @(access_pending)
    if (access_pending) begin
      busy = 1'b1;
    end else if (busy) begin
      busy = 1'b0;
      $display("compat access %0t %0d %0d %04h %08h %02h %08h", $realtime, access_client, access_write,
               access_address, access_data, access_status, access_rdata);
      $fflush();
    end

endmodule

bind tb_top_host compat_probe compat_probe (
  .access_pending, .access_client, .access_write, .access_address, .access_data, .access_status, .access_rdata
);
